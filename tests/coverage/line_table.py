#!/usr/bin/env python3
# ============================================================================
# line_table.py   RTL line coverage from Verilator coverage data
# ============================================================================

import argparse
import pathlib
import re
import sys


# ----------------------------------------------------------------------------
# Coverage data
# ----------------------------------------------------------------------------

POINT = re.compile(r"^C '(.*)' (\d+)$")


def read_points(path):
    """Yield (fields, count, text) for every point of a coverage .dat file."""
    lines = path.read_text(errors="strict").splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage-"):
        raise SystemExit(f"FAIL {path}: not a Verilator coverage file")
    for number, text in enumerate(lines[1:], start=2):
        match = POINT.match(text)
        if not match:
            raise SystemExit(f"FAIL {path}:{number}: unparsed line: {text[:120]!r}")
        fields = {}
        for item in match.group(1).split("\x01"):
            if not item:
                continue
            key, _, value = item.partition("\x02")
            fields[key] = value
        if "f" not in fields or "l" not in fields:
            raise SystemExit(f"FAIL {path}:{number}: point without file or line")
        yield fields, int(match.group(2)), text


def rtl_files(root):
    return sorted((root / "rtl").rglob("*.v"))


def procedural(path):
    """True when the file holds code that Verilator gives line points."""
    text = re.sub(r"//.*", "", path.read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.search(r"\b(always|always_ff|always_comb|initial|if|case)\b", text) is not None


# ----------------------------------------------------------------------------
# filter: keep the points of rtl/**/*.v
# ----------------------------------------------------------------------------

def command_filter(args):
    root = args.root.resolve()
    rtl = root / "rtl"
    kept, dropped = [], 0
    seen = set()
    for fields, count, text in read_points(args.merged):
        source = pathlib.Path(fields["f"])
        if not source.is_absolute():
            raise SystemExit(f"FAIL relative source path {fields['f']} in {args.merged}, "
                             "so its folder is unknown")
        source = source.resolve()
        if source.suffix == ".v" and rtl in source.parents:
            kept.append(text)
            seen.add(source)
        else:
            dropped += 1

    failed = 0
    for path in rtl_files(root):
        if path.resolve() not in seen and procedural(path):
            print(f"FAIL {path.relative_to(root)}: no coverage point from any bench")
            failed += 1

    args.out.write_text("# SystemC::Coverage-3\n" + "".join(line + "\n" for line in kept))
    print(f"filter: {len(kept)} points of {len(seen)} RTL files kept, {dropped} other points dropped")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# table: covered and coverable lines per file from the lcov file
# ----------------------------------------------------------------------------

def read_info(path):
    files, current = {}, None
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        if text.startswith("SF:"):
            current = files.setdefault(pathlib.Path(text[3:]).resolve(), {})
        elif text.startswith("DA:"):
            match = re.match(r"^DA:(\d+),(\d+)(,.*)?$", text)
            if current is None or not match:
                raise SystemExit(f"FAIL {path}:{number}: unparsed line: {text[:120]!r}")
            line, hits = int(match.group(1)), int(match.group(2))
            current[line] = max(current.get(line, 0), hits)
        elif text == "end_of_record":
            current = None
        elif not re.match(r"^(TN|BRDA|BRF|BRH|LF|LH|FN|FNDA|FNF|FNH):", text):
            raise SystemExit(f"FAIL {path}:{number}: unparsed line: {text[:120]!r}")
    return files


def uncovered_ranges(lines):
    """Runs of uncovered lines with no covered line between them."""
    ranges, start, end, size = [], None, None, 0
    for line in sorted(lines):
        if lines[line] == 0:
            if start is None:
                start, size = line, 0
            end = line
            size += 1
        elif start is not None:
            ranges.append((size, start, end))
            start = None
    if start is not None:
        ranges.append((size, start, end))
    return ranges


def command_table(args):
    root = args.root.resolve()
    files = read_info(args.info)
    rows, ranges = [], []
    total_covered = total_lines = 0
    for path in rtl_files(root):
        name = str(path.relative_to(root))
        lines = files.get(path.resolve())
        if lines is None and procedural(path):
            raise SystemExit(f"FAIL {name}: missing from {args.info}")
        if lines is None:
            rows.append((name, 0, 0, "no line points"))
            continue
        covered = sum(1 for hits in lines.values() if hits > 0)
        rows.append((name, covered, len(lines), f"{100.0 * covered / len(lines):5.1f}"))
        total_covered += covered
        total_lines += len(lines)
        ranges += [(size, name, start, end) for size, start, end in uncovered_ranges(lines)]
    unknown = [str(path) for path in files if root / "rtl" not in path.parents]
    if unknown:
        raise SystemExit(f"FAIL lcov file holds files outside rtl/: {unknown[:3]}")
    if total_lines == 0:
        raise SystemExit("FAIL no coverable RTL line")

    total = 100.0 * total_covered / total_lines
    width = max(len(row[0]) for row in rows)
    out = [f"{'File':<{width}}  {'Covered':>7}  {'Lines':>7}  {'Percent':>7}",
           f"{'-' * width}  -------  -------  -------"]
    out += [f"{name:<{width}}  {covered:>7}  {lines:>7}  {percent:>7}"
            for name, covered, lines, percent in rows]
    out.append(f"{'-' * width}  -------  -------  -------")
    out.append(f"{'Total':<{width}}  {total_covered:>7}  {total_lines:>7}  {total:7.1f}")
    out.append("")
    out.append("Largest uncovered ranges (lines with no covered line between them)")
    for size, name, start, end in sorted(ranges, key=lambda r: (-r[0], r[1], r[2]))[:args.ranges]:
        out.append(f"  {name}:{start}-{end}  {size} lines")
    text = "\n".join(out) + "\n"
    args.out.write_text(text)
    print(text, end="")

    verdict = "PASS" if total >= args.target else "FAIL"
    print(f"{verdict} line coverage {total:.1f} % ({total_covered} of {total_lines} lines), "
          f"target {args.target:.0f} %")
    return 0 if total >= args.target else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    keep = sub.add_parser("filter")
    keep.add_argument("merged", type=pathlib.Path)
    keep.add_argument("out", type=pathlib.Path)
    keep.add_argument("--root", type=pathlib.Path, required=True)
    table = sub.add_parser("table")
    table.add_argument("info", type=pathlib.Path)
    table.add_argument("out", type=pathlib.Path)
    table.add_argument("--root", type=pathlib.Path, required=True)
    table.add_argument("--target", type=float, default=90.0)
    table.add_argument("--ranges", type=int, default=25)
    args = parser.parse_args()
    return command_filter(args) if args.command == "filter" else command_table(args)


if __name__ == "__main__":
    sys.exit(main())
