# ============================================================================
# test_plant.py   Planted-fault script on a made-up design
# ============================================================================

import csv
import importlib.util
import io
import subprocess
import textwrap
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[3] / "flow" / "plant.py"
spec = importlib.util.spec_from_file_location("plant", SCRIPT)
plant = importlib.util.module_from_spec(spec)
spec.loader.exec_module(plant)


# ----------------------------------------------------------------------------
# Made-up repository
# ----------------------------------------------------------------------------

TINY_V = """\
`default_nettype none

module tiny (
    input  wire       clk,
    input  wire       rst,
    input  wire [3:0] data,
    output reg  [3:0] count,
    output reg        flag
);

    // counter with reset
    always @(posedge clk or posedge rst)
        if (rst) begin
            count <= 4'd0;
            flag  <= 1'b0;
        end else begin
            if (data == 4'd3 && count < 4'd9)
                count <= count + 4'd1;
            flag <= data[2];
        end

`ifndef SYNTHESIS
    initial $display("tiny %d", 1 + 2);
`endif

    /* block comment
       count <= count - 1; */
endmodule
"""

TINY_TB = """\
module tb;
    reg clk = 0, rst = 1;
    reg [3:0] data = 0;
    wire [3:0] count;
    wire flag;
    tiny dut (.clk(clk), .rst(rst), .data(data), .count(count), .flag(flag));
    always #5 clk = ~clk;
    initial begin
        #12 rst = 0;
        data = 3; repeat (5) @(posedge clk); #1;
        data = 4; repeat (2) @(posedge clk); #1;
        if (count == 5 && flag == 1) $display("PASS");
        else $display("FAIL count %0d flag %0d", count, flag);
        $finish;
    end
endmodule
"""

TINY_RUN = """\
#!/bin/sh
set -eu
mkdir -p build/tiny
iverilog -g2012 -o build/tiny/sim.vvp tests/unit/pd/tb.v rtl/pd/tiny.v
vvp -n build/tiny/sim.vvp > build/tiny/sim.log
cat build/tiny/sim.log
grep -q '^PASS' build/tiny/sim.log
"""

TINY_LPF = """\
LOCATE COMP "clk" SITE "A2";
IOBUF PORT  "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 25 MHZ;
LOCATE COMP "data[0]" SITE "B4";
"""

TINY_SETTINGS = """\
DEVICE      = LFE5U-85F
PACKAGE     = CABGA554
SPEED       = 8
TOP         = tiny
"""

TINY_FLOW = """\
include flow/settings.mk
FLOW_BUILD ?= build/flow
NETLIST = $(FLOW_BUILD)/$(TOP).json
synth:
\tmkdir -p $(FLOW_BUILD)
\techo '{}' > $(NETLIST)
audit: $(NETLIST)
\tgrep -q 'SITE "A2"' constraints/dpd.lpf
\tgrep -q 'IO_TYPE=LVCMOS33' constraints/dpd.lpf
\tgrep -q ' 25 MHZ' constraints/dpd.lpf
\tgrep -q '^SPEED *= 8' flow/settings.mk
\tgrep -q '^PACKAGE *= CABGA554' flow/settings.mk
"""


@pytest.fixture
def repo(tmp_path):
    files = {
        "rtl/pd/tiny.v": TINY_V,
        "tests/unit/pd/tb.v": TINY_TB,
        "tests/unit/pd/run.sh": TINY_RUN,
        "constraints/dpd.lpf": TINY_LPF,
        "flow/settings.mk": TINY_SETTINGS,
        "flow/flow.mk": TINY_FLOW,
        ".gitignore": "build\n",
    }
    for name, text in files.items():
        (tmp_path / name).parent.mkdir(parents=True, exist_ok=True)
        (tmp_path / name).write_text(text)
    subprocess.run(["git", "init", "-q", str(tmp_path)], check=True)
    return tmp_path


def line_of(text, fragment):
    return [n for n, line in enumerate(text.split("\n"), start=1) if fragment in line][0]


def row(repo, fragment, mutated, operator="manual", file="rtl/pd/tiny.v", status="drawn"):
    text = (repo / file).read_text()
    number = line_of(text, fragment)
    return {"id": "", "file": file, "line": str(number),
            "original": text.split("\n")[number - 1], "operator": operator,
            "mutated": mutated, "check": plant.check_for(file), "status": status}


def write_rows(repo, rows):
    for index, each in enumerate(rows, start=1):
        each["id"] = f"P{index:03d}"
    plant.write_table(repo / plant.TABLE, "# made up for the test", rows)


def run(repo, capsys, *extra):
    code = plant.main(["--root", str(repo), "run", "--jobs", "2"] + list(extra))
    return code, capsys.readouterr().out


def outcome(out, row_id):
    return [line for line in out.split("\n") if line.startswith(row_id)][0]


# ----------------------------------------------------------------------------
# Line selection
# ----------------------------------------------------------------------------

def test_only_synthesizable_lines_are_eligible():
    numbers = {number for number, _, _ in plant.rtl_candidates("rtl/pd/tiny.v", TINY_V)}
    lines = TINY_V.split("\n")
    for fragment in ["input  wire [3:0] data", "output reg  [3:0] count", "initial $display",
                     "count <= count - 1", "counter with reset"]:
        assert line_of(TINY_V, fragment) not in numbers, fragment
    for fragment in ["if (rst) begin", "count <= 4'd0;", "count <= count + 4'd1;",
                     "flag <= data[2];", "if (data == 4'd3"]:
        assert line_of(TINY_V, fragment) in numbers, fragment
    assert all(lines[number - 1].strip() for number in numbers)


# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------

def mutants(code, operator, reset=False):
    tokens = plant.lex(code)
    span = plant.nonblocking(tokens)
    context = {"nonblocking": span, "assign": span[0] if span else None, "reset": reset}
    function = {name: f for name, _, f in plant.RTL_OPERATORS}[operator]
    return [plant.apply_site(code, site) for site in function(tokens, context)]


def test_comparison_swaps_leave_the_assignment_alone():
    assert mutants("x <= a <= b;", "lt-ge") == ["x <= a > b;"]
    assert mutants("if (a < b) y <= c >= d;", "lt-ge") == ["if (a >= b) y <= c >= d;",
                                                          "if (a < b) y <= c < d;"]
    assert mutants("x <= a << 2;", "lt-ge") == []
    assert mutants("x <= a < b &&", "lt-ge") == ["x <= a >= b &&"]
    assert mutants("if (a == b) x <= c != d;", "eq-ne") == ["if (a != b) x <= c != d;",
                                                           "if (a == b) x <= c == d;"]
    assert mutants("x <= (a === b);", "eq-ne") == []


def test_arithmetic_and_logic_swaps_are_binary_only():
    assert mutants("x <= -a + b;", "add-sub") == ["x <= -a - b;"]
    assert mutants("wire [W-1:0] y = v[i +: 4];", "add-sub") == ["wire [W+1:0] y = v[i +: 4];"]
    assert mutants("x <= &a & b | c;", "and-or") == ["x <= &a | b | c;", "x <= &a & b & c;"]
    assert mutants("if (a && !b) x <= 1'b1;", "and-or") == ["if (a || !b) x <= 1'b1;"]


def test_if_inversion_and_literals():
    assert mutants("if (a && b) begin", "invert-if") == ["if (!(a && b)) begin"]
    assert mutants("x <= 1'b1;", "literal-plus-one") == ["x <= 1'b0;"]
    assert mutants("x <= 12'h8ff;", "literal-plus-one") == ["x <= 12'h900;"]
    assert mutants("x <= 4'b0011 + 9;", "literal-plus-one") == ["x <= 4'b0100 + 9;",
                                                                "x <= 4'b0011 + 10;"]
    assert mutants("x <= 4'bx01z;", "literal-plus-one") == []


def test_bit_index_and_reset_value():
    assert mutants("x <= a[3:0] ^ b[5] ^ c[1];", "bit-index") == ["x <= a[3:0] ^ b[4] ^ c[1];"]
    assert mutants("x <= mem[addr];", "bit-index") == ["x <= mem[(addr) ^ 1];"]
    assert mutants("x <= b[0];", "bit-index") == ["x <= b[1];"]
    assert mutants("assign x = b[0];", "bit-index") == []
    assert mutants("x <= b[0] &&", "bit-index") == []
    assert mutants("count <= 4'd0;", "reset-complement", reset=True) == ["count <= ~(4'd0);"]
    assert mutants("count <= 4'd0;", "reset-complement", reset=False) == []


def test_reset_branch_polarity():
    text = textwrap.dedent("""\
        module m (input clk, input rst_n, input rst, output reg a, output reg b);
            always @(posedge clk)
                if (!rst_n)
                    a <= 1'b0;
                else
                    a <= 1'b1;
            always @(posedge clk)
                if (!rst)
                    b <= 1'b1;
        endmodule
        """)
    resets = {line.strip() for _, line, operators in plant.rtl_candidates("m.v", text)
              if "reset-complement" in operators}
    assert resets == {"a <= 1'b0;"}


# ----------------------------------------------------------------------------
# Draw
# ----------------------------------------------------------------------------

def read_rows(path):
    lines = path.read_text().split("\n")
    return lines[0], list(csv.DictReader(io.StringIO("\n".join(lines[1:]))))


def test_draw_is_deterministic(repo, tmp_path_factory):
    other = tmp_path_factory.mktemp("second") / "planted.csv"
    first = repo / plant.TABLE
    assert plant.main(["--root", str(repo), "draw", "--seed", "7", "--count", "4"]) == 0
    assert plant.main(["--root", str(repo), "--table", str(other), "draw", "--seed", "7",
                       "--count", "4"]) == 0
    assert first.read_text() == other.read_text()
    comment, rows = read_rows(first)
    assert comment == "# Generated by flow/plant.py draw --seed 7 --count 4"
    assert [r["status"] for r in rows] == ["drawn"] * 4
    for each in rows:
        text = (repo / each["file"]).read_text().split("\n")
        assert text[int(each["line"]) - 1] == each["original"]
        assert each["mutated"] != each["original"]


def test_draw_only_adds_rows(repo):
    table = repo / plant.TABLE
    plant.main(["--root", str(repo), "draw", "--seed", "1", "--count", "2", "--kind", "rtl"])
    _, before = read_rows(table)
    plant.main(["--root", str(repo), "draw", "--seed", "1", "--count", "2", "--kind", "constraint"])
    comment, after = read_rows(table)
    assert after[:2] == before
    assert [r["id"] for r in after] == ["P001", "P002", "P003", "P004"]
    assert comment.endswith("--kind rtl; flow/plant.py draw --seed 1 --count 2 --kind constraint")
    assert len({(r["file"], r["line"]) for r in after}) == 4
    assert {r["check"] for r in after[2:]} == {"audit"}


def test_constraint_operators(repo):
    candidates = plant.constraint_candidates("constraints/dpd.lpf", TINY_LPF, repo)
    operators = {number: ops for number, _, ops in candidates}
    moves = [site[2] for site in operators[1]["locate-move"]]
    pins = plant.PinContext(TINY_LPF, plant.read_iodb("LFE5U-85F"), "CABGA554")
    assert moves and "A2" not in moves and "B4" not in moves
    assert all(pins.info(ball)["bank"] == pins.info("A2")["bank"] for ball in moves)
    assert all("GPLL" in pins.info(ball).get("function", "") or
               "PCLK" in pins.info(ball).get("function", "") for ball in moves)
    assert [site[2] for site in operators[2]["io-type"]] == ["LVCMOS25"]
    assert [site[2] for site in operators[3]["frequency-div10"]] == ["2.5"]
    settings = plant.constraint_candidates("flow/settings.mk", TINY_SETTINGS, repo)
    values = {ops and next(iter(ops)): [s[2] for s in list(ops.values())[0]]
              for _, _, ops in settings}
    assert values["speed-grade"] == ["6", "7"]
    assert "CABGA554" not in values["package"] and "CABGA381" in values["package"]


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def test_caught_rows_pass(repo, capsys):
    write_rows(repo, [
        row(repo, "if (data == 4'd3", "            if (!(data == 4'd3 && count < 4'd9))",
            "invert-if"),
        row(repo, "flag <= data[2];", "            flag <= data[1];", "bit-index"),
        row(repo, "count <= 4'd0;", "            count <= ~(4'd0);", "reset-complement"),
        row(repo, 'SITE "A2"', 'LOCATE COMP "clk" SITE "B3";', "locate-move",
            file="constraints/dpd.lpf"),
        row(repo, "SPEED", "SPEED       = 6", "speed-grade", file="flow/settings.mk"),
    ])
    code, out = run(repo, capsys)
    assert code == 0, out
    assert out.rstrip().endswith("planted: 5 passed, 0 failed")
    assert "caught" in outcome(out, "P001") and "by pd-unit" in outcome(out, "P001")
    assert "by audit" in outcome(out, "P004")


def test_uncaught_row_fails_the_run(repo, capsys):
    write_rows(repo, [row(repo, "count < 4'd9", "            if (data == 4'd3 && count < 4'd10)",
                          "literal-plus-one")])
    code, out = run(repo, capsys, "--ids", "P001")
    assert code == 1
    assert "not caught" in outcome(out, "P001")
    assert out.rstrip().endswith("planted: 0 passed, 1 failed")


def test_line_gone_and_unbuildable_rows_fail(repo, capsys):
    rows = [row(repo, "flag <= data[2];", "            flag <= data[1];"),
            row(repo, "count <= count + 4'd1;", "                count <= count +;")]
    write_rows(repo, rows)
    tiny = repo / "rtl/pd/tiny.v"
    tiny.write_text(tiny.read_text().replace("flag <= data[2];", "flag <= data[3];"))
    code, out = run(repo, capsys, "--ids", "P001", "P002")
    assert code == 1
    assert "line gone" in outcome(out, "P001")
    assert "does not build" in outcome(out, "P002")
    assert "flow/plant.py remove --id P002" in outcome(out, "P002")


def test_check_that_cannot_run_fails(repo, capsys):
    write_rows(repo, [row(repo, "flag <= data[2];", "            flag <= data[1];")])
    (repo / "tests/unit/pd/run.sh").unlink()
    code, out = run(repo, capsys, "--ids", "P001")
    assert code == 1 and "missing runner" in outcome(out, "P001")


def test_check_failing_on_the_unmodified_design_is_no_catch(repo, capsys):
    write_rows(repo, [row(repo, "flag <= data[2];", "            flag <= data[1];")])
    run_sh = repo / "tests/unit/pd/run.sh"
    run_sh.write_text(run_sh.read_text() + "exit 1\n")
    code, out = run(repo, capsys, "--ids", "P001")
    assert code == 1 and "does not pass on the unmodified design" in outcome(out, "P001")


def test_time_out_fails(repo, capsys):
    write_rows(repo, [row(repo, "flag <= data[2];", "            flag <= data[1];")])
    run_sh = repo / "tests/unit/pd/run.sh"
    run_sh.write_text(run_sh.read_text().replace("set -eu", "set -eu\nsleep 30"))
    code, out = run(repo, capsys, "--ids", "P001", "--timeout", "2")
    assert code == 1 and "time-out" in outcome(out, "P001")


def test_table_needs_three_rows_and_a_constraint(repo, capsys):
    write_rows(repo, [
        row(repo, "flag <= data[2];", "            flag <= data[1];"),
        row(repo, "count <= 4'd0;", "            count <= ~(4'd0);"),
        row(repo, "if (data == 4'd3", "            if (data != 4'd3 && count < 4'd9)",
            status="equivalent: shown"),
    ])
    code, out = run(repo, capsys)
    assert code == 1
    assert "skipped, equivalent: shown" in outcome(out, "P003")
    assert "at least three are needed" in out and "no row in the constraints" in out
    assert out.rstrip().endswith("planted: 2 passed, 2 failed")


def test_bad_table_is_an_error(repo, capsys):
    (repo / plant.TABLE).parent.mkdir(parents=True)
    (repo / plant.TABLE).write_text("# x\nid,file,line\nP001,a,1\n")
    assert plant.main(["--root", str(repo), "run"]) == 1
    assert "header" in capsys.readouterr().err


# ----------------------------------------------------------------------------
# Removal
# ----------------------------------------------------------------------------

def test_remove_only_rows_that_left(repo, capsys):
    write_rows(repo, [row(repo, "flag <= data[2];", "            flag <= data[1];"),
                      row(repo, "count <= count + 4'd1;", "                count <= count +;")])
    assert plant.main(["--root", str(repo), "remove", "--id", "P001"]) == 1
    assert "stays" in capsys.readouterr().err
    assert plant.main(["--root", str(repo), "remove", "--id", "P002"]) == 0
    _, rows = read_rows(repo / plant.TABLE)
    assert [r["id"] for r in rows] == ["P001"]


def test_row_follows_its_moved_line():
    row = {"line": "2", "original": "    b <= a;"}
    assert plant.find_line(["x", "    b <= a;"], row) == 2
    assert plant.find_line(["new", "x", "    b <= a;"], row) == 3
    assert plant.find_line(["x", "y"], row) is None
    assert plant.find_line(["    b <= a;", "x", "    b <= a;"], row) is None


def test_moved_line_is_never_gone(repo, capsys):
    write_rows(repo, [row(repo, "count <= 4'd0;", "            count <= ~(4'd0);")])
    tiny = repo / "rtl/pd/tiny.v"
    text = tiny.read_text()
    tiny.write_text(text.replace("    // counter with reset\n",
                                 "    always @(posedge clk)\n        if (rst) begin\n"
                                 "            count <= 4'd0;\n        end\n\n"))
    assert plant.main(["--root", str(repo), "remove", "--id", "P001"]) == 1
    assert "line moved" in capsys.readouterr().err
    code, out = run(repo, capsys, "--ids", "P001")
    assert code == 1 and "line moved" in outcome(out, "P001")
    number = line_of(tiny.read_text(), "end else begin") - 2
    assert plant.main(["--root", str(repo), "move", "--id", "P001", "--line", str(number - 1)]) == 1
    assert plant.main(["--root", str(repo), "move", "--id", "P001", "--line", str(number)]) == 0
    _, rows = read_rows(repo / plant.TABLE)
    assert rows[0]["line"] == str(number)


# ----------------------------------------------------------------------------
# Restore and the file-to-check table
# ----------------------------------------------------------------------------

def test_restore_puts_a_row_back_in_order(repo, capsys):
    write_rows(repo, [row(repo, "flag <= data[2];", "            flag <= data[1];"),
                      row(repo, "count <= 4'd0;", "            count <= ~(4'd0);"),
                      row(repo, "SPEED", "SPEED       = 6", file="flow/settings.mk")])
    table = repo / plant.TABLE
    rows = read_rows(table)[1]
    plant.write_table(table, "# Generated by flow/plant.py draw --seed 1 --count 3",
                      [each for each in rows if each["id"] != "P002"])
    number = line_of(TINY_V, "count <= count + 4'd1;")
    base = ["--root", str(repo), "restore", "--file", "rtl/pd/tiny.v", "--line", str(number)]

    # refused: a new id, an id in use, an operator that does not apply, a
    # fault the operator never gives, a line that a draw cannot pick
    assert plant.main(base + ["--id", "P004", "--operator", "add-sub"]) == 1
    assert plant.main(base + ["--id", "P001", "--operator", "add-sub"]) == 1
    assert plant.main(base + ["--id", "P002", "--operator", "eq-ne"]) == 1
    assert plant.main(base + ["--id", "P002", "--operator", "add-sub", "--mutated", "x"]) == 1
    assert plant.main(["--root", str(repo), "restore", "--file", "rtl/pd/tiny.v", "--id", "P002",
                       "--line", str(line_of(TINY_V, "initial $display")), "--operator", "add-sub"]) == 1
    assert read_rows(table)[1] == [each for each in rows if each["id"] != "P002"]
    capsys.readouterr()

    assert plant.main(base + ["--id", "P002", "--operator", "add-sub"]) == 0
    comment, after = read_rows(table)
    assert [each["id"] for each in after] == ["P001", "P002", "P003"]
    assert after[1]["mutated"] == "                count <= count - 4'd1;"
    assert after[1]["check"] == "pd-unit" and after[1]["status"] == "drawn"
    assert comment.endswith(f"; flow/plant.py restore --id P002 --file rtl/pd/tiny.v --line {number} "
                            f"--operator add-sub")


def test_file_without_a_check_is_an_error(repo, capsys):
    assert plant.check_for("rtl/common/dpd_mult.v") == "pd-unit"
    assert plant.check_for("rtl/common/dpd_sync.v") == "io-unit"
    assert all(check in plant.CHECKS for check in plant.FILE_CHECKS.values())
    assert plant.check_for("rtl/spare/core.v") is None

    (repo / "rtl/spare").mkdir()
    (repo / "rtl/spare/core.v").write_text(TINY_V.replace("module tiny", "module core"))
    table = repo / plant.TABLE
    assert plant.main(["--root", str(repo), "draw", "--seed", "1", "--count", "1", "--kind", "rtl"]) == 1
    assert "no check is mapped for the files under rtl/spare/," in capsys.readouterr().err
    assert not table.exists()
    assert plant.main(["--root", str(repo), "draw", "--seed", "1", "--count", "1",
                       "--under", "rtl/pd"]) == 0
    capsys.readouterr()

    write_rows(repo, [row(repo, "flag <= data[2];", "            flag <= data[1];",
                          file="rtl/spare/core.v")])
    code, out = run(repo, capsys, "--ids", "P001")
    assert code == 1 and "no check is mapped for rtl/spare/core.v" in outcome(out, "P001")
