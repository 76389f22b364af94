#!/usr/bin/env python3
# Pin lines against release 1.0

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LPF = ROOT / "constraints" / "fallow_rm.lpf"
REFERENCE = ROOT / "constraints" / "fallow_rm_1.0_pins.txt"


def pin_lines(text, origin):
    """Return the site, I/O buffer and bank statements of an LPF as {key: line}, in file order."""
    lines = {}
    body = "\n".join(re.sub(r"(#|//).*", "", line) for line in text.splitlines())
    start = 0
    for statement in body.split(";"):
        lineno = body.count("\n", 0, start + len(statement) - len(statement.lstrip())) + 1
        start += len(statement) + 1
        words = " ".join(statement.split())
        keyword = words.split(" ", 1)[0].upper() if words else ""
        if keyword not in ("LOCATE", "IOBUF", "BANK"):
            continue

        # normalize each statement so that spacing, case and quotes do not count
        if keyword == "LOCATE":
            match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', words, re.I)
            if not match:
                raise ValueError(f"{origin} line {lineno}: cannot read '{words}'")
            key = ("LOCATE", match.group(1))
            line = f'LOCATE COMP "{match.group(1)}" SITE "{match.group(2).upper()}";'
        elif keyword == "IOBUF":
            match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((\s+\w+\s*=\s*"?[\w.]+"?)*)', words, re.I)
            if not match:
                raise ValueError(f"{origin} line {lineno}: cannot read '{words}'")
            attributes = {name.upper(): value.upper()
                          for name, value in re.findall(r'(\w+)\s*=\s*"?([\w.]+)"?', match.group(2))}
            key = ("IOBUF", match.group(1))
            if key in lines:
                raise ValueError(f"{origin} line {lineno}: second IOBUF for {match.group(1)}")
            settings = " ".join(f"{name}={attributes[name]}" for name in sorted(attributes))
            line = f'IOBUF PORT "{match.group(1)}" {settings};'
        else:
            match = re.fullmatch(r"BANK\s+(\d+)\s+VCCIO\s+([\d.]+)\s*V", words, re.I)
            if not match:
                raise ValueError(f"{origin} line {lineno}: cannot read '{words}'")
            key = ("BANK", match.group(1))
            line = f"BANK {match.group(1)} VCCIO {float(match.group(2)):g} V;"
        if key in lines:
            raise ValueError(f"{origin} line {lineno}: second {key[0]} for {key[1]}")
        lines[key] = line
    return lines


def differences(reference, current):
    found = []
    for key, line in reference.items():
        if key not in current:
            found.append(("removed", key, line))
        elif current[key] != line:
            found.append(("changed", key, f"{line} -> {current[key]}"))
    for key, line in current.items():
        if key not in reference:
            found.append(("added", key, line))
    return found


def check(lpf, reference):
    print(f"check_release_pins: {lpf} against {reference}")
    try:
        expected = pin_lines(Path(reference).read_text(), reference)
        current = pin_lines(Path(lpf).read_text(), lpf)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if not expected:
        print(f"FAIL {reference} holds no pin line")
        return 1
    found = differences(expected, current)
    for kind, key, detail in found:
        print(f"FAIL {kind}: {detail}")
    print(f"{len(expected)} lines of release 1.0, {len(found)} differ")
    return 1 if found else 0


def self_test(args):
    text = Path(args.lpf).read_text()

    # plant one fault per copy of the constraints
    moved = re.sub(r'(LOCATE COMP "rx0_data\[3\]" SITE ")K6(")', r"\1K7\2", text)
    unterminated = text.replace('IOBUF PORT "rx1_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;',
                                'IOBUF PORT "rx1_data[5]" IO_TYPE=LVDS;')
    extra = text + '\nLOCATE COMP "spare_led" SITE "A3";\n'
    dropped = text.replace('LOCATE COMP "rdy[2]" SITE "U2";', "")
    cases = [
        ("moved pin", moved, "changed", 'LOCATE COMP "rx0_data[3]" SITE "K6"; -> LOCATE COMP "rx0_data[3]" SITE "K7";'),
        ("termination dropped", unterminated, "changed", '"rx1_data[5]" DIFFRESISTOR=100 IO_TYPE=LVDS; ->'),
        ("pin added", extra, "added", 'LOCATE COMP "spare_led" SITE "A3";'),
        ("pin removed", dropped, "removed", 'LOCATE COMP "rdy[2]" SITE "U2";'),
    ]

    errors = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, planted, kind, detail in cases:
            if planted == text:
                print(f"self-test: {name}: the planted change did not apply to {args.lpf}")
                errors += 1
                continue
            copy = Path(folder) / "planted.lpf"
            copy.write_text(planted)

            # run the check as make does and expect it to fail with the change named
            run = subprocess.run([sys.executable, __file__, "--lpf", str(copy), "--reference", str(args.reference)],
                                 capture_output=True, text=True)
            flagged = [line for line in run.stdout.splitlines() if line.startswith(f"FAIL {kind}:")]
            right = run.returncode == 1 and len(flagged) == 1 and detail in flagged[0]
            print(f"self-test: {name}: exit status {run.returncode}, "
                  f"{flagged[0] if flagged else 'nothing flagged'}: {'failed as expected' if right else 'WRONG'}")
            errors += not right

    if errors:
        print(f"self-test: FAILED, {errors} wrong verdicts")
        return 1
    print(f"self-test: passed, {len(cases)} planted changes flagged")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the pin lines of the constraints with release 1.0")
    parser.add_argument("--lpf", default=LPF)
    parser.add_argument("--reference", default=REFERENCE)
    parser.add_argument("--self-test", action="store_true",
                        help="plant changes in copies of the constraints and expect each to be flagged")
    args = parser.parse_args()
    for path in (args.lpf, args.reference):
        if not Path(path).is_file():
            print(f"check_release_pins: missing {path}")
            return 1
    return self_test(args) if args.self_test else check(args.lpf, args.reference)


if __name__ == "__main__":
    sys.exit(main())
