# Block power cases

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from pcc_model import ADDR_CLEAN_POWER, ADDR_COMP_POWER  # noqa: E402

BLOCK = gen_cases.BLOCK
MASK30 = (1 << 30) - 1


def read_words(path):
    words = []
    for line in path.read_text().splitlines():
        if line and not line.startswith("//") and not line.startswith("@"):
            words.append(int(line, 16))
    return words


def components(word):
    values = []
    for shift in (0, 16):
        value = (word >> shift) & 0xFFF
        values.append(value - 0x1000 if value & 0x800 else value)
    return values


def decode(word):
    return dict(kind=word >> 88, run_pass=(word >> 80) & 0xFF, sample=(word >> 64) & 0xFFFF,
                offset=(word >> 56) & 0xFF, address=(word >> 32) & 0xFFFF, value=word & 0xFFFF_FFFF)


@pytest.fixture(scope="module")
def power_case():
    case, ref_words, comp_words, events, model = gen_cases.build_case("power")
    script = case["script"]
    words = gen_cases.script_words(ref_words, comp_words, events, script)
    pairs = gen_cases.power_words(model)
    return dict(case=case, ref=ref_words, comp=comp_words, events=events, script=script, words=words, pairs=pairs)


def find(script, words, kind, address, offset=None):
    found = []
    for entry, word in zip(script, words):
        if entry[0] == kind and entry[4] == address and (offset is None or entry[3] == offset):
            found.append((entry, decode(word)))
    assert found, f"no {kind} read of 0x{address:04x}"
    return found


# Block sums of every case against the case's own stream files

@pytest.mark.parametrize("name", ["axi", "resets", "workload", "power"])
def test_power_mem_sums_the_stream_files(name):
    folder = gen_cases.CASES / name
    comp = [components(word) for word in read_words(folder / "comp.mem")]
    clean = [components(word) for word in read_words(folder / "clean.mem")]
    pairs = read_words(folder / "power.mem")
    assert len(pairs) == len(clean) // BLOCK
    for block, pair in enumerate(pairs):
        samples = range(BLOCK * block, BLOCK * block + BLOCK)
        tag = block % 3 + 1
        assert pair >> 62 == tag and (pair >> 30) & 3 == tag
        assert (pair >> 32) & MASK30 == sum(comp[n][0] ** 2 + comp[n][1] ** 2 for n in samples)
        assert pair & MASK30 == sum(clean[n][0] ** 2 + clean[n][1] ** 2 for n in samples)


def test_full_scale_block_reaches_two_to_the_29(power_case):
    assert (power_case["pairs"][17] >> 32) & MASK30 == 1 << 29


# Expected values of the power script

def test_zero_until_the_first_block_and_after_a_core_reset(power_case):
    script, words = power_case["script"], power_case["words"]
    for kind in ("zero_start", "clean_alone", "zero_reset"):
        for address in (ADDR_COMP_POWER, ADDR_CLEAN_POWER):
            if kind != "zero_start" or address == ADDR_CLEAN_POWER:
                if kind == "clean_alone" and address == ADDR_COMP_POWER:
                    continue
                for _, read in find(script, words, kind, address):
                    assert read["value"] == 0


def test_pair_after_a_block_reads_that_block(power_case):
    script, words, pairs = power_case["script"], power_case["words"], power_case["pairs"]
    for kind in ("pair", "first_block", "adapt_off", "repeat"):
        for entry, read in find(script, words, kind, ADDR_COMP_POWER):
            if entry[2] % BLOCK == BLOCK - 1 and entry[3] == 0:
                assert read["value"] == pairs[entry[2] // BLOCK] >> 32, entry


def test_straddle_returns_the_held_pair(power_case):
    script, words, pairs = power_case["script"], power_case["words"], power_case["pairs"]
    (_, comp_read), = find(script, words, "straddle", ADDR_COMP_POWER)
    (_, clean_read), = find(script, words, "straddle", ADDR_CLEAN_POWER)
    assert comp_read["value"] == pairs[3] >> 32
    assert clean_read["value"] == pairs[3] & 0xFFFF_FFFF
    assert clean_read["value"] != pairs[4] & 0xFFFF_FFFF


def test_read_in_the_cycle_of_the_block_end_returns_the_block_before(power_case):
    script, words, pairs = power_case["script"], power_case["words"], power_case["pairs"]
    offsets = set()
    for entry, read in find(script, words, "land", ADDR_COMP_POWER):
        block = entry[2] // BLOCK
        offsets.add(entry[3])
        before = entry[3] <= gen_cases.LAST_OLD_OFFSET
        assert read["value"] == pairs[block - 1 if before else block] >> 32, entry
    assert {gen_cases.LAST_OLD_OFFSET, gen_cases.LAST_OLD_OFFSET + 1} <= offsets


def test_axi_reset_keeps_the_held_pair(power_case):
    script, words, pairs = power_case["script"], power_case["words"], power_case["pairs"]
    entry, read = find(script, words, "axil_reset", ADDR_CLEAN_POWER)[0]
    assert entry[2] == 13 * BLOCK + 45
    assert read["value"] == pairs[12] & 0xFFFF_FFFF


def test_core_reset_cuts_block_3_of_the_first_pass(power_case):
    script = power_case["script"]
    resets = [entry for entry in script if entry[4] is None]
    assert resets[0][0] == "core_reset" and resets[0][2] // BLOCK == 3 and resets[0][2] % BLOCK != BLOCK - 1
    assert resets[1][0] == "axil_reset" and resets[1][2] % BLOCK != BLOCK - 1


# Case files and bad inputs

def test_power_case_files_match_generator(tmp_path):
    committed = gen_cases.CASES / "power"
    gen_cases.write_case("power", tmp_path)
    for path in sorted((tmp_path / "power").iterdir()):
        assert path.read_text() == (committed / path.name).read_text(), f"power/{path.name} differs"


def test_bad_inputs_match_generator_and_differ_once(tmp_path):
    gen_cases.write_bad_inputs(tmp_path)
    generated = tmp_path / gen_cases.BAD_INPUTS
    committed = gen_cases.CASES / gen_cases.BAD_INPUTS
    names = sorted(path.name for path in generated.iterdir())
    assert names == sorted(path.name for path in committed.iterdir())
    for name in names:
        for path in sorted((generated / name).iterdir()):
            assert path.read_text() == (committed / name / path.name).read_text(), f"{name}/{path.name} differs"
            if path.name == "echo.mem":
                continue
            good = read_words(gen_cases.CASES / ("power" if name.startswith("power") else "workload") / path.name)
            bad = read_words(path)
            assert len(good) == len(bad)
            assert sum(1 for one, other in zip(good, bad) if one != other) == 1, name
