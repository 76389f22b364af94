#!/usr/bin/env python3
# Planted-fault table

import argparse
import json
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TABLE = ROOT / "tests" / "faults" / "table.tsv"
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
COLUMNS = ["id", "file", "line", "original", "operator", "mutated", "check", "note"]

# Fixed operator lists by file type
OPERATORS = {
    "sv": ["relational_flip", "constant_off_by_one", "add_sub_swap", "condition_inversion",
           "logic_swap"],
    "py": ["relational_flip", "constant_off_by_one", "add_sub_swap", "condition_inversion",
           "logic_swap"],
    "lpf": ["locate_site", "io_type", "frequency"],
    "ys": ["option_drop"],
}

RELATIONAL = {"==": "!=", "!=": "==", "<": "<=", "<=": "<", ">": ">=", ">=": ">"}
TOKENS = re.compile(r"<<<=|>>>=|===|!==|<<<|>>>|<<=|>>=|<->|==|!=|<=|>=|<<|>>|->|\+=|-=|<|>|=")
IO_TYPES = ["LVCMOS33", "LVCMOS25", "LVCMOS18", "LVDS"]

SV_SKIP = re.compile(r"\s*(?:(?:module|endmodule|import|input|output|inout|logic|wire|reg|bit|int|"
                     r"integer|function|endfunction|task|endtask|typedef|parameter|package|"
                     r"endpackage|always|always_ff|always_comb|always_latch|initial|generate|"
                     r"endgenerate|genvar|end|begin|case|unique|endcase|default)\b|`|else\s*$)")
PY_SKIP = re.compile(r"\s*(?:(?:def|class|import|from)\b|@|return\s*$)")


def kind_of(path):
    suffix = Path(path).suffix.lstrip(".")
    return suffix if suffix in OPERATORS else None


def depth_map(code, open_chars, close_chars):
    depths, depth = [], 0
    for char in code:
        if char in close_chars:
            depth -= 1
        depths.append(depth)
        if char in open_chars:
            depth += 1
    return depths


def replace(code, start, end, text):
    return code[:start] + text + code[end:]


# Operators on code, each returns a list of mutated code strings

def relational_flip(code, language):
    parens = depth_map(code, "(", ")")
    results, assigned = [], False
    for match in TOKENS.finditer(code):
        token = match.group()
        if token in ("=", "+=", "-=", "<<=", ">>=", "<<<=", ">>>="):
            assigned = True
            continue
        if token not in RELATIONAL:
            continue
        # a statement-level <= in SystemVerilog is the nonblocking assignment
        if language == "sv" and token == "<=" and parens[match.start()] == 0 and not assigned:
            assigned = True
            continue
        results.append(replace(code, match.start(), match.end(), RELATIONAL[token]))
    return results


def constant_off_by_one(code, language, rng):
    brackets = depth_map(code, "[", "]")
    results, taken = [], []

    # sized literals
    if language == "sv":
        for match in re.finditer(r"(\d+)'([sS]?)([dDbBhH])([0-9a-fA-F_]+)\b", code):
            taken.append((match.start(), match.end()))
            if brackets[match.start()] > 0:
                continue
            width, signed, base, digits = match.groups()
            radix = {"d": 10, "b": 2, "h": 16}[base.lower()]
            value = int(digits.replace("_", ""), radix)
            limit = 1 << int(width)
            choices = [v for v in (value + 1, value - 1) if 0 <= v < limit]
            if not choices:
                continue
            new = rng.choice(choices)
            if radix == 10:
                text = str(new)
            elif radix == 2:
                text = format(new, "b").zfill(len(digits.replace("_", "")))
            else:
                text = format(new, "X" if digits.isupper() else "x").zfill(len(digits.replace("_", "")))
            results.append(replace(code, match.start(), match.end(), f"{width}'{signed}{base}{text}"))

    # plain decimals, not sizes, indices or parts of names
    for match in re.finditer(r"(?<![\w'.$#])(\d+)(?![\w'.])", code):
        if any(start <= match.start() < end for start, end in taken):
            continue
        if language == "sv" and brackets[match.start()] > 0:
            continue
        value = int(match.group(1))
        new = rng.choice([value + 1, value - 1]) if value > 0 else 1
        results.append(replace(code, match.start(), match.end(), str(new)))
    return results


def add_sub_swap(code, language):
    results = []
    for match in re.finditer(r"[+-]", code):
        position = match.start()
        before = code[:position].rstrip()
        after = code[position + 1:position + 2]
        neighbour = code[position - 1:position] if position else ""
        if after in "+-=:>" and after != "" or neighbour in ("+", "-"):
            continue
        if not before or not re.search(r"[\w)\]]$", before):
            continue
        if re.search(r"\d[eE]$", before) and language == "py":
            continue
        results.append(replace(code, position, position + 1, "-" if match.group() == "+" else "+"))
    return results


def condition_inversion(code, language):
    results = []
    if language == "sv":
        for match in re.finditer(r"\bif\s*\(", code):
            open_at = match.end() - 1
            depth, close_at = 0, None
            for index in range(open_at, len(code)):
                depth += {"(": 1, ")": -1}.get(code[index], 0)
                if depth == 0:
                    close_at = index
                    break
            if close_at is None:
                continue
            inner = code[open_at + 1:close_at]
            results.append(replace(code, open_at, close_at + 1, f"(!({inner}))"))
        for match in re.finditer(r"!(?!=)(\w+)\b(?!\s*[\[(.])", code):
            results.append(replace(code, match.start(), match.end(), match.group(1)))
    else:
        match = re.match(r"(\s*(?:if|elif|while)\s+)(.+):\s*$", code)
        if match:
            results.append(f"{match.group(1)}not ({match.group(2)}):")
    return results


def logic_swap(code, language):
    pattern = r"&&|\|\|" if language == "sv" else r"\band\b|\bor\b"
    swap = {"&&": "||", "||": "&&", "and": "or", "or": "and"}
    return [replace(code, m.start(), m.end(), swap[m.group()]) for m in re.finditer(pattern, code)]


def lpf_mutations(code, operator, rng, pins):
    if operator == "locate_site":
        match = re.search(r'(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([^"]+)(")', code)
        if match and pins:
            pin = rng.choice([p for p in pins if p != match.group(2)])
            return [replace(code, match.start(2), match.end(2), pin)]
    if operator == "io_type":
        match = re.search(r"IO_TYPE\s*=\s*(\w+)", code)
        if match:
            standard = rng.choice([s for s in IO_TYPES if s != match.group(1).upper()])
            return [replace(code, match.start(1), match.end(1), standard)]
    if operator == "frequency":
        match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)", code)
        if match:
            value = float(match.group(2))
            new = rng.choice([value * 0.8, value * 1.25])
            return [replace(code, match.start(2), match.end(2), f"{new:g}")]
    return []


def ys_mutations(code, operator):
    if operator != "option_drop" or not re.match(r"\s*(synth_ecp5|opt|abc9?|flatten)\b", code):
        return []
    return [re.sub(r"\s" + re.escape(m.group()) + r"\b", "", code, count=1)
            for m in re.finditer(r"-(?!json|top|blif|edif)[a-z]\w*", code)]


def split_comment(line, language):
    marker = {"sv": "//", "py": "#", "lpf": "#", "ys": "#"}[language]
    index = line.find(marker)
    if language == "lpf":
        slash = line.find("//")
        if slash >= 0 and (index < 0 or slash < index):
            index = slash
    return (line, "") if index < 0 else (line[:index], line[index:])


def mutations(line, operator, language, rng, pins):
    code, comment = split_comment(line, language)
    if not code.strip():
        return []
    if language == "lpf":
        found = lpf_mutations(code, operator, rng, pins)
    elif language == "ys":
        found = ys_mutations(code, operator)
    elif operator == "constant_off_by_one":
        found = constant_off_by_one(code, language, rng)
    else:
        found = globals()[operator](code, language)
    return [text + comment for text in found if text != code]


def eligible(lines, language):
    """Yield indices of lines that may carry a fault."""
    in_block = False
    counts = {}
    for line in lines:
        counts[line.strip()] = counts.get(line.strip(), 0) + 1
    for index, line in enumerate(lines):
        stripped = line.strip()
        if language == "sv":
            if "/*" in line:
                in_block = "*/" not in line
                continue
            if in_block:
                in_block = "*/" not in line
                continue
            if SV_SKIP.match(line) and not re.match(r"\s*(end\s+)?else\s+if\b", line):
                continue
            if '"' in line or "$display" in line:
                continue
        if language == "py":
            if '"""' in line or "'''" in line:
                in_block = not in_block if line.count('"""') + line.count("'''") == 1 else in_block
                continue
            if in_block or PY_SKIP.match(line) or '"' in line or "'" in line:
                continue
        if language in ("lpf", "ys") and stripped.startswith(("#", "//")):
            continue
        # keep only lines that are unique in their file and safe in a TSV cell
        if not stripped or "\t" in line or counts[stripped] > 1:
            continue
        yield index


def read_table(path):
    rows = []
    if not Path(path).exists():
        return rows
    for text in Path(path).read_text().splitlines():
        if not text or text.startswith("#") or text.startswith("id\t"):
            continue
        cells = text.split("\t")
        cells += [""] * (len(COLUMNS) - len(cells))
        row = dict(zip(COLUMNS, cells))

        # reject hand edits that break the row format or the id order
        if len(cells) != len(COLUMNS) or not row["id"].isdigit() or not row["line"].isdigit():
            raise SystemExit(f"faults: malformed row in {path}: {text[:60]}")
        if rows and int(row["id"]) <= int(rows[-1]["id"]):
            raise SystemExit(f"faults: row {row['id']} in {path} is out of order")
        rows.append(row)
    return rows


def changed_lines(name, since):
    """Return the line numbers (from 1) that name holds now and did not hold at commit since."""
    diff = subprocess.run(["git", "-C", str(ROOT), "diff", "--unified=0", since, "--", name],
                          capture_output=True, text=True, check=True).stdout
    numbers = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", diff, re.MULTILINE):
        first, count = int(match.group(1)), int(match.group(2) or 1)
        numbers.update(range(first, first + count))
    return numbers


def draw(args):
    rng = random.Random(args.seed)
    pins = sorted(json.loads(IODB.read_text())["packages"]["CABGA756"]) if IODB.exists() else []
    table = Path(args.table)
    rows = read_table(table)
    used = {(row["file"], row["original"]) for row in rows}
    next_id = max([int(row["id"]) for row in rows], default=0) + 1

    # collect candidate lines of the named files
    candidates = []
    for name in args.files:
        path = ROOT / name
        language = kind_of(name)
        if language is None or not path.is_file():
            print(f"draw: cannot use {name}")
            return 1
        lines = path.read_text().splitlines()
        changed = changed_lines(name, args.changed_since) if args.changed_since else None
        for index in eligible(lines, language):
            if changed is not None and index + 1 not in changed:
                continue
            if (name, lines[index]) in used:
                continue
            probe = random.Random(0)
            operators = [op for op in OPERATORS[language]
                         if mutations(lines[index], op, language, probe, pins)]
            if operators:
                candidates.append((name, index, lines[index], language, operators))
    print(f"draw: {len(candidates)} candidate lines in {len(args.files)} files, seed {args.seed}")
    if len(candidates) < args.count:
        print("draw: not enough candidate lines")
        return 1

    # draw lines, then an operator and a site on each
    new_rows = []
    for name, index, line, language, operators in rng.sample(candidates, args.count):
        operator = rng.choice(operators)
        mutated = rng.choice(mutations(line, operator, language, rng, pins))
        row = {"id": str(next_id), "file": name, "line": str(index + 1), "original": line,
               "operator": operator, "mutated": mutated, "check": args.check, "note": ""}
        next_id += 1
        new_rows.append(row)
        print(f"draw: row {row['id']}: {name}:{row['line']} {operator}")
        print(f"      - {line.strip()}")
        print(f"      + {mutated.strip()}")

    # append, never rewrite earlier rows
    write_header = not table.exists() or not table.read_text().strip()
    with table.open("a") as handle:
        if write_header:
            handle.write("\t".join(COLUMNS) + "\n")
        since = f" lines changed since {args.changed_since}" if args.changed_since else ""
        handle.write(f"# drawn with seed {args.seed} from{since} {' '.join(args.files)}\n")
        for row in new_rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")
    print(f"draw: appended {len(new_rows)} rows to {table}")
    return 0


def find(rows, row_id):
    for row in rows:
        if row["id"] == row_id:
            return row
    raise SystemExit(f"faults: no row {row_id}")


def apply(args):
    row = find(read_table(args.table), args.id)
    path = Path(args.tree) / row["file"]
    if not path.is_file():
        print(f"row {row['id']}: line gone, {row['file']} does not exist")
        return 3
    text = path.read_text()
    lines = text.split("\n")
    number = int(row["line"])

    # the recorded line, or else the only line with the same text
    if number <= len(lines) and lines[number - 1] == row["original"]:
        index = number - 1
    else:
        matches = [i for i, line in enumerate(lines) if line == row["original"]]
        if len(matches) != 1:
            print(f"row {row['id']}: line gone, {row['file']}:{number} no longer reads "
                  f"'{row['original'].strip()}'")
            return 3
        index = matches[0]
        print(f"row {row['id']}: line moved from {number} to {index + 1}")
    lines[index] = row["mutated"]
    path.write_text("\n".join(lines))
    print(f"row {row['id']}: {row['file']}:{index + 1} {row['operator']}: {row['mutated'].strip()}")
    return 0


def show(args):
    rows = read_table(args.table)
    if args.field:
        print(find(rows, args.id)[args.field])
    else:
        for row in rows:
            print(row["id"])
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Draw planted faults and apply them to a copy",
        epilog="Rows are only ever appended. A row whose fault is shown to be equivalent keeps "
               "its place, with 'equivalent: reason' typed into its note column by hand, and "
               "a replacement is drawn with a new seed. A row that its check misses for a reason "
               "listed in the README's known issues keeps 'miss: reason' in its note, and the "
               "run then fails if that row is ever caught, so the list stays true.")
    parser.add_argument("--table", default=TABLE)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("draw", help="draw new rows and append them to the table")
    command.add_argument("--seed", type=int, required=True)
    command.add_argument("--count", type=int, default=1)
    command.add_argument("--check", required=True, help="shell command, run in the copy, that must fail")
    command.add_argument("--changed-since", metavar="COMMIT",
                         help="draw only from lines added or changed since this commit")
    command.add_argument("files", nargs="+", help="files relative to the repository root")

    command = commands.add_parser("apply", help="apply one row to a copy of the repository")
    command.add_argument("id")
    command.add_argument("tree")

    command = commands.add_parser("show", help="list row ids, or print one field of a row")
    command.add_argument("id", nargs="?")
    command.add_argument("field", nargs="?", choices=COLUMNS)

    args = parser.parse_args()
    return {"draw": draw, "apply": apply, "show": show}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
