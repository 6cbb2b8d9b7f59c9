# Tests of the project's own sign-off checks

import json
import os
import re
import shutil
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "checks"))
import rule_cases  # noqa: E402
import rule_report  # noqa: E402
import scan_cases  # noqa: E402
import spare_cases  # noqa: E402
import spare_cells  # noqa: E402

CELLS = "sky130_fd_sc_hd__"
PENDING = os.path.join(ROOT, "tests", "cases", "rule_pending")


@pytest.fixture(scope="session")
def platform(tmp_path_factory):
    """The flow's platform copy, made afresh in a temporary folder where the build has none."""
    built = os.path.join(ROOT, "build", "flow", "platform")
    if os.path.isfile(os.path.join(built, "rules.json")):
        return built
    made = str(tmp_path_factory.mktemp("platform") / "platform")
    subprocess.run([sys.executable, os.path.join(ROOT, "flow", "scripts", "make_platform.py"), "--out", made], check=True)
    rule_cases.PLATFORM = made
    return made


def run_check(command, name):
    """Run a check and return its exit code, verdict line and output."""
    print("running", " ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    print(result.stdout[-3000:])
    verdicts = [line for line in result.stdout.splitlines() if line.startswith((f"PASS {name}", f"FAIL {name}"))]
    assert verdicts, f"{name} printed no verdict"
    return result.returncode, verdicts[-1], result.stdout


def expect_pass(command, name):
    code, verdict, output = run_check(command, name)
    assert code == 0 and verdict == f"PASS {name}", verdict
    return output


def expect_fail(command, name, words):
    code, verdict, output = run_check(command, name)
    assert code != 0 and verdict.startswith(f"FAIL {name}:"), verdict
    for word in words:
        assert word in verdict, verdict
    return output


def openroad_python(script, *arguments):
    return ["openroad", "-python", "-exit", os.path.join(ROOT, "checks", script), *arguments]


# Rule report

def rule_command(case, tmp_path, pending, platform):
    return openroad_python("rule_report.py", case, "--platform", platform, "--clock", "clk",
                           "--report", str(tmp_path / "report.txt"), "--pending", pending)


def printed_bands(output):
    """Return the (first x, last x, tracks) bands and the free count that the rule report printed."""
    bands = [(float(first), float(last), int(count)) for first, last, count in
             re.findall(r"\[rule_report\]   x (\S+) to (\S+) um, (\d+) tracks", output)]
    free = re.search(r"whole height: (\d+) of the \d+ reserved tracks are free", output)
    assert free, output
    return bands, int(free.group(1))


def test_rule_report_clean(platform, tmp_path):
    case = rule_cases.make_case(str(tmp_path / "clean.def"))
    output = expect_pass(rule_command(case, tmp_path, os.path.join(PENDING, "empty"), platform), "rule_report")
    report = (tmp_path / "report.txt").read_text()
    assert "keeps 13 of the 13 reserved tracks free" in report, report
    assert "rule 3 over SRAM outlines: no SRAM in the layout" in report, report
    assert printed_bands(output) == ([(0.46, 44.62, 13)], 13), output


# An SRAM at x 60.26 um spans 397.50 um turned (W) and 479.78 um unturned (N). The die is 600 um wide, so
# 163 tracks stand at 0.46 + 3.68 k um, and tracks 17 to 124 (W) or 17 to 146 (N) reach the outline.
@pytest.mark.parametrize("orient, crossing, free, east", [("W", 108, 55, 460.46), ("N", 130, 33, 541.42)])
def test_rule_report_sram_listed(platform, tmp_path, orient, crossing, free, east):
    case = rule_cases.make_case(str(tmp_path / "sram.def"), sram=orient)
    pending = rule_cases.pending_list(str(tmp_path / "pending"), crossing, 163, free)
    output = expect_pass(rule_command(case, tmp_path, pending, platform), "rule_report")
    report = (tmp_path / "report.txt").read_text()
    assert "keeps 163 of the 163 reserved tracks free" in report, report
    assert (f"rule 3 over SRAM outlines: NOT MET, the macros' own met4 blocks {crossing} of the {crossing} reserved tracks "
            "that cross an SRAM outline") in report, report
    assert f"listed in {pending} as rule3-sram-outlines" in output, output
    assert f"{free} of the 163 reserved tracks are free" in report, report
    bands, printed_free = printed_bands(output)
    assert bands == [(0.46, 59.34, 17), (east, 596.62, free - 17)] and printed_free == free, output
    assert sum(count for _, _, count in bands) == printed_free, output


def test_rule_report_sram_unlisted(platform, tmp_path):
    case = rule_cases.make_case(str(tmp_path / "sram.def"), sram="W")
    output = expect_fail(rule_command(case, tmp_path, os.path.join(PENDING, "empty"), platform), "rule_report",
                         ["rule 3 over SRAM outlines is NOT MET", "does not list rule3-sram-outlines"])
    assert "rule 3 over SRAM outlines: NOT MET" in output and "listed in" not in output, output


@pytest.mark.parametrize("pending, words", [
    ("stale", ["row rule3-sram-outlines is stale", "580 of 835", "108 of 163 and 55"]),
    ("no_figure", ["row rule3-sram-outlines gives no figure"]),
    ("no_reason", ["cannot be read", "needs a key and a reason"]),
    ("missing", ["cannot be read", "No such file"]),
])
def test_rule_report_sram_pending_broken(platform, tmp_path, pending, words):
    case = rule_cases.make_case(str(tmp_path / "sram.def"), sram="W")
    output = expect_fail(rule_command(case, tmp_path, os.path.join(PENDING, pending), platform), "rule_report", words)
    assert "listed in" not in output, output


def test_rule_report_listed_but_met(platform, tmp_path):
    case = rule_cases.make_case(str(tmp_path / "clean.def"))
    pending = rule_cases.pending_list(str(tmp_path / "pending"), 108, 163, 55)
    expect_fail(rule_command(case, tmp_path, pending, platform), "rule_report",
                ["lists rule3-sram-outlines, but rule 3 holds over the SRAM outlines"])


def test_rule_report_sram_and_wire_on_track(platform, tmp_path):
    # Put the data wire on track 1, outside the SRAM, so that one more track is taken
    case = rule_cases.make_case(str(tmp_path / "sram.def"), sram="W", data_x=4140)
    pending = rule_cases.pending_list(str(tmp_path / "pending"), 108, 163, 54)
    output = expect_fail(rule_command(case, tmp_path, pending, platform), "rule_report", ["1 shapes on reserved tracks"])
    report = (tmp_path / "report.txt").read_text()
    assert "keeps 162 of the 163 reserved tracks free" in report, report
    assert "54 of the 163 reserved tracks are free" in report, report
    assert printed_bands(output) == ([(0.46, 0.46, 1), (7.82, 59.34, 15), (460.46, 596.62, 38)], 54), output


def test_rule_report_sram_without_met4(platform, tmp_path):
    broken = rule_cases.platform_without_met4(platform, str(tmp_path / "platform"))
    case = rule_cases.make_case(str(tmp_path / "sram.def"), sram="W")
    expect_fail(rule_command(case, tmp_path, os.path.join(PENDING, "empty"), broken), "rule_report", ["no met4 shape"])


@pytest.mark.parametrize("change, words", [
    ({"trunk_layer": "met2"}, ["clock-layer faults"]),
    ({"padding_neighbour": "buf_1"}, ["padding sites taken"]),
    ({"data_x": 4140}, ["on reserved tracks"]),
    ({"data_x": 4140, "data_tail": True}, ["on reserved tracks"]),
    ({"sram": "W", "sram_wire_x": 184460}, ["on reserved tracks"]),
])
def test_rule_report_broken(platform, tmp_path, change, words):
    case = rule_cases.make_case(str(tmp_path / "broken.def"), **change)
    pending = os.path.join(PENDING, "empty")
    if change.get("sram"):
        # The wire over the SRAM lies on a track that the macro blocks already
        pending = rule_cases.pending_list(str(tmp_path / "pending"), 108, 163, 55)
    code, verdict, _ = run_check(rule_command(case, tmp_path, pending, platform), "rule_report")
    assert code != 0 and verdict.startswith("FAIL rule_report:"), verdict
    for word in words:
        assert word in verdict, verdict
    assert verdict.count(";") == 0, verdict


def test_free_bands():
    assert rule_report.free_bands({7, 0, 1, 2, 5, 8}) == [(0, 2), (5, 5), (7, 8)]
    assert rule_report.free_bands(set()) == []


def test_band_total_mismatch():
    bands = [(0, 2), (5, 5)]
    assert rule_report.band_total_fault(bands, 4) == ""
    assert rule_report.band_total_fault(bands, 5) == "the free bands hold 4 reserved tracks, not the 5 counted free"


def test_pending_row_figures():
    assert rule_report.row_figures("580 of 835 reserved tracks blocked inside the SRAM outlines, 255 free over the whole height") \
        == (580, 835, 255)
    assert rule_report.row_figures("1,580 of 2,835 reserved tracks blocked, 1,255 free") == (1580, 2835, 1255)
    assert rule_report.row_figures("580 of 835 reserved tracks blocked inside the SRAM outlines") is None
    assert rule_report.row_figures("the kit's SRAM layouts draw met4 there") is None


# Clock report

def clock_case(path, chain):
    """Write a placed DEF with two flops, one of them behind a chain of clock buffers."""
    cells = [("root", "clkbuf_1", 4600, 0), ("flop0", "dfxtp_1", 9200, 0), ("flop1", "dfxtp_1", 9200, 2720)]
    cells += [(f"delay{i}", "clkbuf_1", 460 * 4 * (i % 20), 2720 * (2 + i // 20)) for i in range(chain)]
    nets = [("clk", ["( PIN clk )", "( root A )"])]
    previous = "root"
    for i in range(chain):
        nets.append((f"clk_{i}", [f"( {previous} X )", f"( delay{i} A )"] + (["( flop0 CLK )"] if i == 0 else [])))
        previous = f"delay{i}"
    nets.append(("clk_end", [f"( {previous} X )", "( flop1 CLK )"] + (["( flop0 CLK )"] if chain == 0 else [])))
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN clock_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 46000 27200 ) ;"]
    lines += [f"ROW row_{r} unithd 0 {r * 2720} {'FS' if r % 2 else 'N'} DO 100 BY 1 STEP 460 0 ;" for r in range(10)]
    lines.append(f"COMPONENTS {len(cells)} ;")
    lines += [f"- {name} {CELLS}{master} + PLACED ( {x} {y} ) {'FS' if (y // 2720) % 2 else 'N'} ;" for name, master, x, y in cells]
    lines += ["END COMPONENTS", "PINS 1 ;", "- clk + NET clk + DIRECTION INPUT + USE CLOCK",
              "  + PORT + LAYER met3 ( -300 -150 ) ( 300 150 ) + PLACED ( 300 1360 ) N ;", "END PINS", f"NETS {len(nets)} ;"]
    lines += [f"- {name} {' '.join(pins)} + USE CLOCK ;" for name, pins in nets]
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def clock_sdc(path, clock_limit):
    with open(path, "w") as handle:
        handle.write("create_clock -name core_clk -period 10 [get_ports clk]\n")
        handle.write("set_max_transition 1.5 [current_design]\n")
        handle.write(f"set_max_transition -clock_path {clock_limit} [get_clocks core_clk]\n")
    return path


def test_clock_report_clean(platform, tmp_path):
    case = rule_cases.make_case(str(tmp_path / "clean.def"))
    sdc = clock_sdc(str(tmp_path / "clean.sdc"), 0.5)
    expect_pass([sys.executable, os.path.join(ROOT, "checks", "clock_report.py"), case, "--platform", platform,
                 "--mode", f"func={sdc}", "--work", str(tmp_path / "work")], "clock_report")


def test_clock_report_slew(platform, tmp_path):
    case = rule_cases.make_case(str(tmp_path / "slew.def"))
    sdc = clock_sdc(str(tmp_path / "slew.sdc"), 0.01)
    expect_fail([sys.executable, os.path.join(ROOT, "checks", "clock_report.py"), case, "--platform", platform,
                 "--mode", f"func={sdc}", "--work", str(tmp_path / "work")], "clock_report", ["slew"])


def test_clock_report_skew(platform, tmp_path):
    case = clock_case(str(tmp_path / "skew.def"), 40)
    sdc = clock_sdc(str(tmp_path / "skew.sdc"), 1.5)
    expect_fail([sys.executable, os.path.join(ROOT, "checks", "clock_report.py"), case, "--platform", platform,
                 "--mode", f"func={sdc}", "--corner", "ss_100C_1v60", "--work", str(tmp_path / "work")],
                "clock_report", ["ss_100C_1v60 core_clk all sinks"])


# Utilization

def utilization_case(path, rows, sites, cells_per_row, short_rows=0):
    """Write a placed DEF of buffers in full rows, the first short_rows of them with one buffer fewer."""
    counts = [cells_per_row - (r < short_rows) for r in range(rows)]
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN utilization_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {sites * 460} {rows * 2720} ) ;"]
    lines += [f"ROW row_{r} unithd 0 {r * 2720} {'FS' if r % 2 else 'N'} DO {sites} BY 1 STEP 460 0 ;" for r in range(rows)]
    lines.append(f"COMPONENTS {sum(counts)} ;")
    for r in range(rows):
        for c in range(counts[r]):
            lines.append(f"- cell_{r}_{c} {CELLS}buf_1 + PLACED ( {c * 5 * 460} {r * 2720} ) {'FS' if r % 2 else 'N'} ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def test_utilization_on_target(platform, tmp_path):
    # Fill 1,320 of 2,397 sites, 55.07%
    case = utilization_case(str(tmp_path / "target.def"), 17, 141, 26, short_rows=2)
    expect_pass(openroad_python("utilization.py", case, "--platform", platform), "utilization")


def test_utilization_low(platform, tmp_path):
    case = utilization_case(str(tmp_path / "low.def"), 17, 140, 10)
    expect_fail(openroad_python("utilization.py", case, "--platform", platform), "utilization", ["utilization"])


# Both stand just outside the specification's band and well inside the 5 points that the check once took
@pytest.mark.parametrize("per_row, short_rows, figure", [(27, 15, "55.57%"), (26, 7, "54.44%")])
def test_utilization_off_band(platform, tmp_path, per_row, short_rows, figure):
    case = utilization_case(str(tmp_path / "off.def"), 17, 141, per_row, short_rows=short_rows)
    expect_fail(openroad_python("utilization.py", case, "--platform", platform), "utilization",
                [f"utilization {figure} is off the 55% target by more than 0.50 points"])


def test_utilization_band_edge(platform, tmp_path):
    # Fill 1,308 of 2,397 sites, 54.57%
    case = utilization_case(str(tmp_path / "edge.def"), 17, 141, 26, short_rows=6)
    expect_pass(openroad_python("utilization.py", case, "--platform", platform), "utilization")


def test_utilization_aspect(platform, tmp_path):
    case = utilization_case(str(tmp_path / "aspect.def"), 10, 140, 26)
    expect_fail(openroad_python("utilization.py", case, "--platform", platform), "utilization", ["aspect ratio"])


# Scan shift

def test_scan_shift_clean(platform, tmp_path):
    netlist, chains = str(tmp_path / "clean.v"), str(tmp_path / "chains.txt")
    scan_cases.make_case(netlist, chains)
    expect_pass([sys.executable, os.path.join(ROOT, "checks", "scan_shift.py"), netlist, "--chains", chains,
                 "--platform", platform, "--work", str(tmp_path / "work")], "scan_shift")


def test_scan_shift_short_chain(platform, tmp_path):
    netlist, chains = str(tmp_path / "short.v"), str(tmp_path / "chains.txt")
    scan_cases.make_case(netlist, chains, skip_chain=3)
    expect_fail([sys.executable, os.path.join(ROOT, "checks", "scan_shift.py"), netlist, "--chains", chains,
                 "--platform", platform, "--work", str(tmp_path / "work")], "scan_shift", ["chain 3"])


def test_scan_shift_missing_description(platform, tmp_path):
    netlist = str(tmp_path / "clean.v")
    scan_cases.make_case(netlist, str(tmp_path / "chains.txt"))
    expect_fail([sys.executable, os.path.join(ROOT, "checks", "scan_shift.py"), netlist, "--chains", str(tmp_path / "none.txt"),
                 "--platform", platform, "--work", str(tmp_path / "work")], "scan_shift", ["not found"])


# Four-state reset check

def test_reset_xcheck_clean(tmp_path):
    expect_pass([sys.executable, os.path.join(ROOT, "checks", "reset_xcheck.py"), "--work", str(tmp_path / "work")], "reset_xcheck")


def test_reset_xcheck_lost_reset(tmp_path):
    # Take the reset off the interrupt enable and status registers, so that irq stays unknown
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = [os.path.join(ROOT, path) for path in json.load(handle)["files"]]
    sources = []
    for path in files:
        copy = str(tmp_path / os.path.basename(path))
        shutil.copy(path, copy)
        sources.append(copy)
    registers = str(tmp_path / "pcc_regs.sv")
    with open(registers) as handle:
        text = handle.read()
    broken = text.replace("      irq_enable <= 3'd0;\n", "", 1).replace("      irq_status <= 3'd0;\n", "", 1)
    assert broken.count("<= 3'd0;") == text.count("<= 3'd0;") - 2
    with open(registers, "w") as handle:
        handle.write(broken)
    expect_fail([sys.executable, os.path.join(ROOT, "checks", "reset_xcheck.py"), "--work", str(tmp_path / "work"),
                 "--sources", *sources], "reset_xcheck", ["irq"])


# Reserved tracks over the SRAM abstracts

def sram_rows(output):
    """Return {(macro, orientation): fields} from the table that sram_tracks.py prints."""
    rows = {}
    for line in output.splitlines():
        fields = line.split()
        if fields and fields[0].startswith("sky130_sram_"):
            rows[(fields[0], fields[1])] = fields[2:]
    return rows


def test_sram_tracks(platform):
    command = ["openroad", "-python", "-exit", os.path.join(ROOT, "flow", "scripts", "sram_tracks.py"), platform]
    print("running", " ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    print(result.stdout[-4000:])
    assert result.returncode == 0 and "[sram_tracks] done" in result.stdout
    rows = sram_rows(result.stdout)
    assert len(rows) == 16, rows

    # Turned, every track that reaches the outline is blocked at every phase, while some phases keep the pins clear
    for macro, tracks in (("sky130_sram_1kbyte_1rw1r_32x256_8", "108-109"), ("sky130_sram_2kbyte_1rw1r_32x512_8", "113-114")):
        for orient in ("W", "E", "FW", "FE"):
            width, crossing, blocked, drawn, free, drawn_free, pins, *rest = rows[(macro, orient)]
            assert (crossing, blocked, drawn, free, drawn_free) == (tracks, tracks, tracks, "0", "0"), rows[(macro, orient)]
            assert pins.startswith("0-") and "0 free in the GDS there)" in " ".join(rest), rows[(macro, orient)]

        # Unturned, the GDS leaves tracks free, but no phase keeps every signal pin off the tracks
        for orient in ("N", "S", "FN", "FS"):
            fields = rows[(macro, orient)]
            assert int(fields[5]) > 0 and int(fields[6].split("-")[0]) >= 26, fields
            assert "(none at 0 of 736 phases)" in " ".join(fields), fields


def test_sram_tracks_without_met4(platform, tmp_path):
    broken = rule_cases.platform_without_met4(platform, str(tmp_path / "platform"))
    command = ["openroad", "-python", "-exit", os.path.join(ROOT, "flow", "scripts", "sram_tracks.py"), broken]
    print("running", " ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    print(result.stdout[-3000:])
    assert result.returncode != 0 and "[sram_tracks] FAIL" in result.stdout and "no met4 signal pin" in result.stdout


# Spare cells

SPARE_SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")


def spare_command(case, tmp_path, platform):
    return openroad_python("spare_cells.py", case, "--platform", platform, "--settings", SPARE_SETTINGS,
                           "--list", str(tmp_path / "spares.txt"))


def test_spare_cells_clean(platform, tmp_path):
    settings = spare_cells.read_settings(SPARE_SETTINGS)
    prefix, groups, _, cells = settings
    case = spare_cases.make_case(str(tmp_path / "clean.def"), platform, settings)
    output = expect_pass(spare_command(case, tmp_path, platform), "spare_cells")
    total = groups * (len(cells) + 1)
    assert f"{total} spare cells in all, {total} asked for" in output, output
    assert re.search(rf"\[spare_cells\] conb_1 +{groups}\n", output), output
    listed = (tmp_path / "spares.txt").read_text().splitlines()
    assert len(listed) == total + 2 and listed[1] == "name kind x_um y_um", listed[:3]
    assert f"{prefix}0_tie conb_1 " in "\n".join(listed), listed[:3]


@pytest.mark.parametrize("change, words", [
    ({"drop": "spare_3_mux"}, ["1 spares missing, such as spare_3_mux"]),
    ({"untie": ("spare_5_nand_a", "B")}, ["1 input pins not tied to their group's tie cell, such as spare_5_nand_a/B"]),
    ({"open_input": ("spare_7_reset_flop", "RESET_B")}, ["input pins not tied", "spare_7_reset_flop/RESET_B"]),
    ({"load": ("spare_2_inverter_a", "Y")}, ["1 output pins loaded, such as spare_2_inverter_a/Y"]),
])
def test_spare_cells_broken(platform, tmp_path, change, words):
    settings = spare_cells.read_settings(SPARE_SETTINGS)
    case = spare_cases.make_case(str(tmp_path / "broken.def"), platform, settings, **change)
    expect_fail(spare_command(case, tmp_path, platform), "spare_cells", words)


def test_spare_cells_missing_database(platform, tmp_path):
    expect_fail(spare_command(str(tmp_path / "none.def"), tmp_path, platform), "spare_cells", ["DEF not found"])
