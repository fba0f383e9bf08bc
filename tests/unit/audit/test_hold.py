# ============================================================================
# test_hold.py   Hold count of nextpnr logs read by the report
# ============================================================================

import importlib.util
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases" / "hold"

spec = importlib.util.spec_from_file_location("report", ROOT / "flow" / "report.py")
report = importlib.util.module_from_spec(spec)
spec.loader.exec_module(report)

VIOLATION = "ERROR: Hold/min time violation for clock 'posedge $glbnet$dsp_clk':"


def case(name):
    return (CASES / name).read_text().split("\n")


def hold(lines):
    errors = []
    return report.read_hold(lines, errors), errors


def before(lines, text):
    return lines[:next(index for index, line in enumerate(lines) if text in line)]


def with_lines(lines, added):
    place = next(index for index, line in enumerate(lines) if "Max frequency for clock" in line)
    return lines[:place] + added + lines[place:]


# ----------------------------------------------------------------------------
# Routed run of the design
# ----------------------------------------------------------------------------

def test_routed_run_without_violation():
    assert hold(case("run10-seed4.txt")) == (0, [])


def test_log_that_stops_before_routing_ends():
    count, errors = hold(before(case("run10-seed4.txt"), "Routing complete"))
    assert count is None
    assert errors == ["hold not analysed: no end of routing in the log"]


def test_log_without_routed_timing_report():
    count, errors = hold(before(case("run10-seed4.txt"), "Critical path report"))
    assert count is None
    assert errors == ["hold not analysed: no timing report after routing"]


def test_doctored_violations_counted():
    lines = with_lines(case("run10-seed4.txt"),
                       ["Info: 3 Hold/min time violations (showing 3 worst paths):"] + [VIOLATION] * 3)
    assert hold(lines) == (3, ["3 hold violations"])


def test_violations_listed_without_count():
    count, errors = hold(with_lines(case("run10-seed4.txt"), [VIOLATION] * 2))
    assert "2 hold violations listed without their count" in errors


def test_reworded_count_is_not_read_as_zero():
    count, errors = hold(with_lines(case("run10-seed4.txt"), ["Info: 3 Hold/min time violations found"]))
    assert errors == ["unparsed hold line: Info: 3 Hold/min time violations found"]


def test_hold_before_routing_is_not_counted():
    lines = case("run10-seed4.txt")
    lines = lines[:1] + ["Info: 5 Hold/min time violations (showing 5 worst paths):"] + lines[1:]
    assert hold(lines) == (0, [])


# ----------------------------------------------------------------------------
# Hold test pair with a clock delayed in LUTs
# ----------------------------------------------------------------------------

def test_late_launch_clock_reported_by_nextpnr():
    count, errors = hold(case("late-launch.txt"))
    assert count == 1
    assert "1 hold violations" in errors
    assert any(error.startswith("hold between related clocks not trusted") for error in errors)


def test_late_capture_clock_fails_on_related_clocks():
    count, errors = hold(case("late-capture.txt"))
    assert count == 0
    assert errors
    assert all(error.startswith("hold between related clocks not trusted") for error in errors)
