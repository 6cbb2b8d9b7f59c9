# Tests of the routed design gate
import os
import subprocess

from test_checks import ROOT, platform, rule_cases  # noqa: F401

SLACK = """Group                                  Slack
--------------------------------------------
core_clk                                {setup}

Group                                  Slack
--------------------------------------------
core_clk                                0.20
"""


def gate(platform, tmp_path, setup="0.10", markers=0, pending=""):
    results = tmp_path / "results"
    results.mkdir()
    for corner in ("slow", "fast"):
        (results / f"6_final.{corner}.slack.txt").write_text(SLACK.format(setup=setup))
    (results / "6_route_check.rpt").write_text("violation type: Short\n" * markers)
    (tmp_path / "pending").write_text(pending)
    case = str(tmp_path / "case.def")
    rule_cases.make_case(case)
    command = ["openroad", "-python", "-exit", os.path.join(ROOT, "checks", "route_gate.py"), case,
               "--results", str(results), "--platform", platform, "--pending", str(tmp_path / "pending")]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=600)
    print(result.stdout[-2000:])
    verdict = [line for line in result.stdout.splitlines() if line.startswith(("PASS route_gate", "FAIL route_gate"))]
    assert verdict, "no verdict"
    return result.returncode, verdict[-1]


def test_negative_slack_fails(platform, tmp_path):
    code, verdict = gate(platform, tmp_path, setup="-0.05")
    assert code != 0 and "slack -0.05" in verdict


def test_listed_slack_is_open(platform, tmp_path):
    code, verdict = gate(platform, tmp_path, setup="-0.05", pending="route_slack  -0.05 ns at ss\n")
    assert "slack" not in verdict


def test_drc_markers_fail(platform, tmp_path):
    code, verdict = gate(platform, tmp_path, markers=3)
    assert code != 0 and "3 router DRC markers" in verdict
