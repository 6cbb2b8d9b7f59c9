# Reference model checks

import math
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from pcc_model import (  # noqa: E402
    ADDR_CLEAN_POWER, ADDR_COMP_POWER, ADDR_CTRL, ADDR_DELAY, ADDR_ID, ADDR_MU, ADDR_POWER_FLOOR, IRQ_CLAMP,
    PccModel, delay_value, farrow, pack_sample,
)


def words(values):
    return [pack_sample(int(i), int(q)) for i, q in values]


def white_reference(seed, count, rms):
    rng = np.random.default_rng(seed)
    return gen_cases.gaussian_reference(rng, count, rms)


def echo_case(seed, count, delay, mu, channel, noise_rms, extra_events=()):
    rng = np.random.default_rng(seed)
    ref = gen_cases.gaussian_reference(rng, count, 600)
    events = [(0, ADDR_DELAY, delay_value(delay)), (0, ADDR_MU, mu), (0, ADDR_CTRL, 1)]
    events += list(extra_events)
    xd = gen_cases.delayed_reference(words(ref), events)
    comp = gen_cases.quantize(gen_cases.channel_echo(xd, channel) + gen_cases.complex_noise(rng, count, noise_rms))
    return PccModel(words(ref), words(comp), events)


# Interpolator

def test_tone_at_half_fraction_gives_2559():
    assert farrow(-2048, 2047, 2047, -2048, 512) == 2559
    tone = gen_cases.quarter_rate_tone(256)
    model = PccModel(words(tone), [0] * 256, [(0, ADDR_DELAY, delay_value(3.5))]).run()
    peak = int(np.max(model.xd_i[8:]))
    trough = int(np.min(model.xd_i[8:]))
    print(f"tone at f=512 swings from {trough} to {peak}")
    assert peak == 2559
    assert trough == -2560


def test_zero_fraction_gives_p1():
    rng = np.random.default_rng(5)
    for _ in range(2000):
        p0, p1, p2, p3 = (int(value) for value in rng.integers(-2048, 2048, 4))
        assert farrow(p0, p1, p2, p3, 0) == p1
    ref = white_reference(6, 300, 900)
    model = PccModel(words(ref), [0] * 300, [(0, ADDR_DELAY, delay_value(17.0))]).run()
    for n in range(17, 300):
        assert (int(model.xd_i[n]), int(model.xd_q[n])) == (int(ref[n - 17, 0]), int(ref[n - 17, 1]))


def test_interpolator_bound():
    worst = 0
    rng = np.random.default_rng(8)
    for fraction in range(0, 1024, 7):
        for _ in range(40):
            points = [int(value) for value in rng.choice([-2048, 2047], 4)]
            worst = max(worst, abs(farrow(*points, fraction)))
    print(f"largest |x_d| seen: {worst}")
    assert worst <= 2563


# Delay clamp

def clamp_model():
    count = 1100
    ref = white_reference(9, count, 500)
    events = [
        (0, ADDR_DELAY, delay_value(12.0)),
        (1000, ADDR_DELAY, delay_value(0.0)),
        (1001, ADDR_DELAY, delay_value(64.0)),
        (1002, ADDR_DELAY, delay_value(128.0)),
    ]
    return PccModel(words(ref), [0] * count, events).run()


def test_delay_clamp_example():
    model = clamp_model()
    integer = [value >> 22 for value in model.delay_trace]
    assert model.limit_trace[999] == 999 - 12 - 66
    assert integer[1000] == 0
    assert model.limit_trace[1000] == 934
    assert integer[1001] == 64 and not model.clamp_trace[1001]
    assert model.limit_trace[1001] == 934
    assert integer[1002] == 66 and model.clamp_trace[1002]
    assert model.delay_trace[1002] == 66 << 22
    assert model.irq_status & IRQ_CLAMP
    print(f"D(1000..1003) = {integer[1000:1004]}")


def test_clamped_write_is_applied_once():
    model = clamp_model()
    integer = [value >> 22 for value in model.delay_trace]
    assert integer[1002:1010] == [66] * 8
    assert model.clamp_trace[1002] and not any(model.clamp_trace[1003:])


# Adaptation

def residual_drop(model, first_span, last_span):
    count = len(model.comp)
    early = model.residual_power(0, first_span) / first_span
    late = model.residual_power(count - last_span, count) / last_span
    return 10 * math.log10(early / max(late, 1e-9))


def test_echo_converges_20_db():
    channel = {3: gen_cases.polar(0.6, 40), 4: gen_cases.polar(0.25, 200)}
    model = echo_case(7, 8192, 5.0, 0x4000, channel, 2).run()
    drop = residual_drop(model, 512, 1024)
    print(f"residual fell by {drop:.1f} dB over 8192 samples")
    assert drop >= 20.0


def test_workload_converges():
    case, _, _, _, model = gen_cases.build_case("workload")
    drop = residual_drop(model, 512, 512)
    print(f"workload residual fell by {drop:.1f} dB over 2048 samples")
    assert drop >= 3.0


def test_no_update_below_power_floor():
    channel = {2: gen_cases.polar(0.5, 0)}
    model = echo_case(11, 640, 4.0, 0x4000, channel, 2,
                      [(0, ADDR_POWER_FLOOR, 0x7FFF_FFFF)]).run()
    assert not any(record["written"] for record in model.update_log)
    assert not any(model.coef_words())
    assert model.active_page_word() == 0

    # Set the floor at exactly P of one lane and block, then one above it
    probe = echo_case(11, 640, 4.0, 0x4000, channel, 2).run()
    record = next(item for item in probe.update_log if item["block"] == 3 and item["lane"] == 3)
    power = record["power"]
    at_floor = echo_case(11, 640, 4.0, 0x4000, channel, 2, [(0, ADDR_POWER_FLOOR, power)]).run()
    above = echo_case(11, 640, 4.0, 0x4000, channel, 2, [(0, ADDR_POWER_FLOOR, power + 1)]).run()
    written_at = {(item["block"], item["lane"]) for item in at_floor.update_log if item["written"]}
    written_above = {(item["block"], item["lane"]) for item in above.update_log if item["written"]}
    print(f"P_3(3) = {power}")
    assert (3, 3) in written_at
    assert (3, 3) not in written_above


def test_swap_timing():
    channel = {2: gen_cases.polar(0.5, 0), 130: gen_cases.polar(0.2, 90)}
    lengths = (64, 65, 128, 129, 192, 193)
    pages = {}
    for length in lengths:
        model = echo_case(13, length, 2.0, 0x4000, channel, 2).run()
        pages[length] = model.active_page_word()
        if length == 65:
            working = model.coef_words()
            assert any(working[32:64])
            assert not any(working[0:32])
            assert not any(working[4 * 256:5 * 256])
    print("ACTIVE_PAGE by samples taken: " + ", ".join(f"{k}: 0x{v:08x}" for k, v in pages.items()))
    assert pages[64] == 0 and pages[65] == 0 and pages[128] == 0
    # Lanes 4 and 5 have no regressor power yet, so only lanes 0 and 1 swap
    assert pages[129] == 1 << 0
    assert pages[192] == pages[129]
    assert pages[193] == (1 << 0) | (1 << 4)

    # Check that the estimate stays zero until block 2
    model = echo_case(13, 200, 2.0, 0x4000, channel, 2).run()
    assert all(value == 0 for value in model.estimate_i[:128])
    assert model.estimate_i[128] != 0 or model.estimate_q[128] != 0


# Case files

# Block power registers

def test_block_power_sums_are_exact():
    model = echo_case(5, 64 * 6 + 20, 20.5, 0x4000, {0: gen_cases.polar(0.5, 0)}, 30.0)
    model.version = 2
    model.run()
    assert len(model.block_power) == 6
    for position, (block, tag, comp_power, clean_power) in enumerate(model.block_power):
        assert block == position and tag == position % 3 + 1
        samples = range(64 * block, 64 * block + 64)
        assert comp_power == sum(model.comp[n][0] ** 2 + model.comp[n][1] ** 2 for n in samples)
        assert clean_power == sum(model.clean_i[n] ** 2 + model.clean_q[n] ** 2 for n in samples)
    last_block, last_tag, last_comp, last_clean = model.block_power[-1]
    assert last_block == 5 and last_tag == 3
    assert model.read_register(ADDR_CLEAN_POWER) == 0
    assert model.read_register(ADDR_COMP_POWER) == (3 << 30) | last_comp
    assert model.read_register(ADDR_CLEAN_POWER) == (3 << 30) | last_clean
    assert model.read_register(ADDR_ID) == 0x5043_0802


def test_release_one_has_no_power_registers():
    model = echo_case(5, 64, 20.5, 0x4000, {0: gen_cases.polar(0.5, 0)}, 30.0)
    assert model.read_register(ADDR_ID) == 0x5043_0801
    with pytest.raises(ValueError):
        model.read_register(ADDR_COMP_POWER)
    with pytest.raises(ValueError):
        PccModel([], [], version=3)


@pytest.mark.parametrize("name", ["axi", "resets"])
def test_case_files_match_generator(name, tmp_path):
    committed = gen_cases.CASES / name
    if not committed.exists():
        pytest.fail(f"{committed} is missing; run model/gen_cases.py")
    gen_cases.write_case(name, tmp_path)
    for path in sorted((tmp_path / name).iterdir()):
        assert path.read_text() == (committed / path.name).read_text(), f"{name}/{path.name} differs"
