# Tests of the hand-off views check

import os
import re
import shutil
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CASES = os.path.join(ROOT, "tests", "cases", "views")
sys.path.insert(0, HERE)
import rule_cases  # noqa: E402

CORNER = "tt_025C_1v80"
TRACK_OFFSET = 460
TRACK_PITCH = 3680
TRACK_KEEP = 450
DIE = (600000, 560000)


@pytest.fixture(scope="module")
def platform(tmp_path_factory):
    """The flow's platform copy, made afresh in a temporary folder where the build has none."""
    built = os.path.join(ROOT, "build", "flow", "platform")
    if os.path.isfile(os.path.join(built, "rules.json")):
        return built
    made = str(tmp_path_factory.mktemp("platform") / "platform")
    subprocess.run([sys.executable, os.path.join(ROOT, "flow", "scripts", "make_platform.py"), "--out", made], check=True)
    rule_cases.PLATFORM = made
    return made


def run_check(arguments):
    """Run the views check and return its exit code and verdict line."""
    command = ["openroad", "-python", "-exit", os.path.join(ROOT, "flow", "scripts", "check_views.py"), *arguments]
    print("running", " ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    print(result.stdout[-4000:])
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS check_views", "FAIL check_views"))]
    assert verdicts, "check_views printed no verdict"
    return result.returncode, verdicts[-1]


def expect_pass(arguments):
    code, verdict = run_check(arguments)
    assert code == 0 and verdict == "PASS check_views", verdict


def expect_fail(arguments, words):
    code, verdict = run_check(arguments)
    assert code != 0 and verdict.startswith("FAIL check_views:"), verdict
    for word in words:
        assert word in verdict, verdict


# Abstract

def sram_outline(platform):
    """Outline of the case's SRAM, turned a quarter turn at its origin."""
    with open(os.path.join(platform, "lef", f"{rule_cases.SRAM}.lef")) as handle:
        width, height = (round(float(value) * 1000) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", handle.read()).groups())
    x, y = rule_cases.SRAM_ORIGIN
    return x, y, x + height, y + width


def um(value):
    return f"{value / 1000:.3f}"


def write_abstract(path, platform, sram_obstructed=True, track_closed=False, pin_shift=0):
    """Write the abstract of the rule case: the clock pin on met3, the layers below covered, and met4
    covered but for the reserved tracks, with the SRAM outline obstructed whole."""
    width, height = DIE
    pin = (0, 3610 + pin_shift, 600, 3910 + pin_shift)
    rects = {
        "li1": [(0, 0, width, height)],
        "met1": [(0, 0, width, height)],
        "met2": [(0, 0, width, height)],
        "met3": [(0, 0, width, 3610), (0, 3910, width, height), (600, 3610, width, 3910)],
        "met4": [],
    }
    left = 0
    for centre in range(TRACK_OFFSET, width, TRACK_PITCH):
        rects["met4"].append((left, 0, centre - TRACK_KEEP, height))
        left = centre + TRACK_KEEP
    rects["met4"].append((left, 0, width, height))
    if sram_obstructed:
        rects["met4"].append(sram_outline(platform))
    if track_closed:
        centre = TRACK_OFFSET + 150 * TRACK_PITCH
        rects["met4"].append((centre - TRACK_KEEP, 0, centre + TRACK_KEEP, height))
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "MACRO rules_case", "    CLASS BLOCK ;",
             "    FOREIGN rules_case 0 0 ;", "    ORIGIN 0 0 ;", f"    SIZE {um(width)} BY {um(height)} ;", "    SYMMETRY X ;",
             "    PIN clk", "        DIRECTION INPUT ;", "        USE CLOCK ;", "        PORT", "        LAYER met3 ;",
             f"        RECT {' '.join(um(value) for value in pin)} ;", "        END", "    END clk", "    OBS"]
    for layer, boxes in rects.items():
        lines.append(f"        LAYER {layer} ;")
        lines += [f"        RECT {' '.join(um(value) for value in box)} ;" for box in boxes]
    lines += ["    END", "END rules_case", "", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_layout(path, platform):
    """Write the case's met4 as a GDS: the data wire, the supply strap and a wire inside the SRAM on a track."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rules_case")
    met4 = layout.layer(71, 20)
    sram = sram_outline(platform)
    track = TRACK_OFFSET + 27 * TRACK_PITCH
    assert sram[0] < track < sram[2]
    for box in [(2150, 16000, 2450, 24000), (19740, 0, 21340, 27200), (track - 150, 100000, track + 150, 200000)]:
        top.shapes(met4).insert(kdb.Box(*box))
    layout.write(path)


@pytest.fixture
def abstract_case(platform, tmp_path):
    views = tmp_path / "views"
    views.mkdir()
    case = rule_cases.make_case(str(tmp_path / "case.def"), sram="W")
    layout = str(tmp_path / "case.gds")
    write_layout(layout, platform)
    return str(views), case, layout


def abstract_arguments(platform, views, case, layout, tmp_path):
    return ["--views", views, "--def", case, "--gds", layout, "--platform", platform, "--only", "abstract",
            "--limits", os.path.join(CASES, "limits.toml"),
            "--work", str(tmp_path / "work")]


def test_abstract_clean(platform, abstract_case, tmp_path):
    views, case, layout = abstract_case
    write_abstract(os.path.join(views, "shamal_pcc.lef"), platform)
    expect_pass(abstract_arguments(platform, views, case, layout, tmp_path))


@pytest.mark.parametrize("change, words", [
    ({"sram_obstructed": False}, ["SRAM outlines are open on met4"]),
    ({"track_closed": True}, ["reserved track at x 552.460"]),
    ({"pin_shift": 100}, ["pin clk"]),
])
def test_abstract_doctored(platform, abstract_case, tmp_path, change, words):
    views, case, layout = abstract_case
    write_abstract(os.path.join(views, "shamal_pcc.lef"), platform, **change)
    expect_fail(abstract_arguments(platform, views, case, layout, tmp_path), words)


def test_abstract_missing_layout(platform, abstract_case, tmp_path):
    views, case, _ = abstract_case
    write_abstract(os.path.join(views, "shamal_pcc.lef"), platform)
    expect_fail(abstract_arguments(platform, views, case, str(tmp_path / "absent.gds"), tmp_path), ["not found"])


# Liberty

def liberty_arguments(platform, views, tmp_path):
    return ["--views", views, "--signoff", os.path.join(CASES, "signoff"), "--platform", platform, "--only", "liberty",
            "--corner", CORNER, "--reference-dir", CASES, "--work", str(tmp_path / "work")]


@pytest.fixture
def liberty_views(tmp_path):
    views = str(tmp_path / "views")
    shutil.copytree(os.path.join(CASES, "views"), views)
    return views


def test_liberty_clean(platform, liberty_views, tmp_path):
    expect_pass(liberty_arguments(platform, liberty_views, tmp_path))


def test_liberty_slow_clock_to_output(platform, liberty_views, tmp_path):
    path = os.path.join(liberty_views, f"shamal_pcc_{CORNER}.lib")
    with open(path) as handle:
        text = handle.read()
    doctored = text.replace('values("2.00000, 2.00000, 2.00000")', 'values("2.10000, 2.10000, 2.10000")')
    assert doctored != text
    with open(path, "w") as handle:
        handle.write(doctored)
    expect_fail(liberty_arguments(platform, liberty_views, tmp_path), ["dout max"])


def test_liberty_missing_early_view(platform, liberty_views, tmp_path):
    os.remove(os.path.join(liberty_views, f"shamal_pcc_{CORNER}_early.lib"))
    expect_fail(liberty_arguments(platform, liberty_views, tmp_path), ["not found"])


# Judged layout

@pytest.mark.parametrize("matching", [True, False])
def test_judged_layout(platform, tmp_path, matching):
    import hashlib
    case = rule_cases.make_case(str(tmp_path / "case.def"))
    with open(case, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    signoff = tmp_path / "signoff"
    signoff.mkdir()
    # Name the layout as the sign-off report does, beside an ECO's start DEF
    judged_key = os.path.relpath(os.path.abspath(case), ROOT)
    (signoff / "report.json").write_text(
        '{"inputs": {"build/shamal_pcc/6_final.def": "%s", "%s": "%s"}}'
        % ("1" * 64, judged_key, digest if matching else "0" * 64))
    views = tmp_path / "views"
    views.mkdir()
    arguments = ["--views", str(views), "--def", case, "--signoff", str(signoff), "--only", "judged",
                 "--work", str(tmp_path / "work")]
    if matching:
        expect_pass(arguments)
    else:
        expect_fail(arguments, ["not the layout that the sign-off judged"])
