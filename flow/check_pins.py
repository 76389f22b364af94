#!/usr/bin/env python3
# Pin and bank check

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA756"

# Bank and standard of every port, as placed by the pin and bank plan
PLAN = [
    (r"rx0_clk|rx0_data\[\d+\]", 7, "LVDS"),
    (r"rx1_clk|rx1_data\[\d+\]", 6, "LVDS"),
    (r"rdy\[[01]\]", 7, "LVCMOS25"),
    (r"rdy\[[23]\]", 6, "LVCMOS25"),
    (r"tx0_clk|tx0_data\[\d+\]", 2, "LVDS"),
    (r"tx1_clk|tx1_data\[\d+\]", 3, "LVDS"),
    (r"clk_ref|rst_n|slot_strobe|irq|qspi_sck|qspi_cs_n|qspi_io\[\d+\]", 1, "LVCMOS33"),
]

# Ports that the constraints deliberately place outside their planned bank, as
# port -> (bank, reason). The bank rule then expects this bank, and the supply
# rule still applies. Every entry needs its reason in a comment.
BANK_EXCEPTIONS = {
}

# Dedicated clock pins: function names that each clock input may use
CLOCK_PINS = [
    (r"rx[01]_clk", r"PCLKT\d_\d", "PCLK true pin"),
    (r"qspi_sck", r"PCLKT\d_\d", "PCLK true pin"),
    (r"clk_ref", r"[UL][LR]C_GPLL\dT_IN", "PLL reference true pin"),
]

# Clock plan in MHz, matched against FREQUENCY constraints by name
CLOCK_PLAN = [
    (r"clk_ref", 25.0, True),
    (r"rx[01]_clk", 250.0, True),
    (r"qspi_sck", 50.0, True),
    (r"clk_core", 90.0, False),
    (r"clk_tx_edge", 250.0, False),
    (r"rx_word_clk(\[\d\])?|clk_rx[01]_word|rx[01]_word_clk", 125.0, False),
    (r"tx_word_clk(\[\d\])?|clk_tx[01]_word|tx[01]_word_clk", 125.0, False),
    (r"osc_clk", 89.125, False),
]

BANK_VOLTS = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}

STANDARD_VOLTS = {
    "LVDS": 2.5, "LVDS25": 2.5, "LVDS25E": 2.5, "BLVDS25": 2.5, "MLVDS25": 2.5,
    "LVPECL33": 3.3, "LVCMOS33": 3.3, "LVCMOS33D": 3.3, "LVTTL33": 3.3,
    "LVCMOS25": 2.5, "LVCMOS25D": 2.5, "LVCMOS18": 1.8, "LVCMOS18D": 1.8,
    "LVCMOS15": 1.5, "LVCMOS12": 1.2, "SSTL18_I": 1.8, "SSTL18_II": 1.8,
    "SSTL15_I": 1.5, "SSTL15_II": 1.5, "SSTL135_I": 1.35, "SSTL135_II": 1.35,
    "HSUL12": 1.2,
}

COMPLEMENT = {"A": "B", "C": "D"}


class Lpf:
    def __init__(self, path):
        self.path = path
        self.locate = {}
        self.iobuf = {}
        self.frequency = []
        self.banks = {}
        self.errors = []
        text = Path(path).read_text()

        # strip comments, keep line numbers for messages
        clean = []
        for line in text.splitlines():
            line = re.sub(r"(#|//).*", "", line)
            clean.append(line)
        body = "\n".join(clean)

        # split into statements
        start = 0
        for statement in body.split(";"):
            lead = len(statement) - len(statement.lstrip())
            lineno = body.count("\n", 0, start + lead) + 1
            start += len(statement) + 1
            words = statement.split()
            if not words:
                continue
            self.parse(words, " ".join(words), lineno)

    def parse(self, words, statement, lineno):
        keyword = words[0].upper()
        if keyword == "LOCATE":
            match = re.match(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$', statement, re.I)
            if not match:
                self.errors.append(f"line {lineno}: cannot read '{statement}'")
                return
            name, site = match.groups()
            if name in self.locate:
                self.errors.append(f"line {lineno}: second LOCATE for {name}")
            self.locate[name] = site.upper()
        elif keyword == "IOBUF":
            match = re.match(r'IOBUF\s+PORT\s+"([^"]+)"\s*(.*)$', statement, re.I)
            if not match:
                self.errors.append(f"line {lineno}: cannot read '{statement}'")
                return
            name, rest = match.groups()
            attributes = self.iobuf.setdefault(name, {})
            for key, value in re.findall(r'(\w+)\s*=\s*"?([\w.]+)"?', rest):
                attributes[key.upper()] = value.upper()
        elif keyword == "FREQUENCY":
            match = re.match(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*(MHZ|KHZ|HZ)$',
                             statement, re.I)
            if not match:
                self.errors.append(f"line {lineno}: cannot read '{statement}'")
                return
            kind, name, value, unit = match.groups()
            scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}[unit.upper()]
            self.frequency.append((kind.upper(), name, float(value) * scale, lineno))
        elif keyword == "BANK":
            match = re.match(r"BANK\s+(\d+)\s+VCCIO\s+([\d.]+)\s*V$", statement, re.I)
            if not match:
                self.errors.append(f"line {lineno}: cannot read '{statement}'")
                return
            self.banks[int(match.group(1))] = (float(match.group(2)), lineno)


def top_ports(path, module):
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    # find the port list of the module
    match = re.search(r"\bmodule\s+" + module + r"\b", text)
    if not match:
        raise SystemExit(f"check_pins: module {module} not found in {path}")
    position = match.end()
    while True:
        position = text.index("(", position)
        if text[:position].rstrip().endswith("#"):
            position = skip_parens(text, position)
            continue
        break
    end = skip_parens(text, position)
    items = split_top(text[position + 1:end - 1])

    # expand each port to its bits, ANSI declarations carry over
    ports = []
    direction, width = None, None
    for item in items:
        words = item.split()
        if not words:
            continue
        head = re.match(r"\s*(input|output|inout)?\s*(wire|logic|reg|tri)?\s*(signed)?\s*"
                        r"(\[\s*(\w+)\s*:\s*(\w+)\s*\])?\s*(\w+)\s*$", item)
        if not head:
            raise SystemExit(f"check_pins: cannot read port declaration '{item.strip()}'")
        if head.group(1):
            direction = head.group(1)
            width = None
            if head.group(4):
                try:
                    width = (int(head.group(5)), int(head.group(6)))
                except ValueError:
                    raise SystemExit(f"check_pins: port range of '{item.strip()}' is not numeric")
        elif direction is None:
            raise SystemExit(f"check_pins: port '{item.strip()}' has no direction")
        name = head.group(7)
        if width is None:
            ports.append((name, direction))
        else:
            high, low = width
            step = 1 if high >= low else -1
            for bit in range(low, high + step, step):
                ports.append((f"{name}[{bit}]", direction))
    return ports


def skip_parens(text, position):
    depth = 0
    for index in range(position, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("check_pins: unbalanced parentheses in the module header")


def split_top(text):
    items, depth, current = [], 0, ""
    for char in text:
        if char in "[(":
            depth += 1
        elif char in "])":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += char
    items.append(current)
    return items


def planned(port):
    for pattern, bank, standard in PLAN:
        if re.fullmatch(pattern, port):
            return bank, standard
    return None, None


def check(lpf_path, top_path, iodb_path, quiet=False):
    database = json.loads(Path(iodb_path).read_text())
    package = database["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins_by_site = {(v["row"], v["col"], v["pio"]): pin for pin, v in package.items()}
    lpf = Lpf(lpf_path)
    ports = top_ports(top_path, "fallow_rm_top")
    results = []

    def record(subject, rule, ok, detail=""):
        results.append((subject, rule, ok, detail))
        return ok

    # read the constraints
    record("constraints", "syntax", not lpf.errors, "; ".join(lpf.errors))

    # locate each port bit in the package
    rows = []
    for port, direction in ports:
        pin = lpf.locate.get(port)
        standard = lpf.iobuf.get(port, {}).get("IO_TYPE")
        record(port, "locate", pin is not None, "no LOCATE")
        record(port, "io_type", standard is not None, "no IO_TYPE")
        site = None
        info = {}
        if pin is not None:
            where = package.get(pin)
            if record(port, "package", where is not None, f"pin {pin} is not in {PACKAGE}"):
                site = (where["row"], where["col"], where["pio"])
                info = metadata.get(site, {})
        rows.append((port, direction, pin, site, info, standard))

    # mark the pins taken by each port, LVDS takes the complement too
    taken = {}
    for port, direction, pin, site, info, standard in rows:
        if site is None:
            continue
        taken.setdefault(site, []).append(port)
        if standard in ("LVDS", "LVDS25") and site[2] in COMPLEMENT:
            taken.setdefault((site[0], site[1], COMPLEMENT[site[2]]), []).append(port)

    for port, direction, pin, site, info, standard in rows:
        bank_plan, standard_plan = planned(port)
        if not record(port, "plan", bank_plan is not None, "port is not in the pin and bank plan"):
            continue
        if port in BANK_EXCEPTIONS:
            bank_plan = BANK_EXCEPTIONS[port][0]
        bank = info.get("bank")

        # compare with the plan
        if site is not None:
            record(port, "bank", bank == bank_plan, f"bank {bank}, plan has bank {bank_plan}")
        if standard is not None:
            record(port, "standard", standard == standard_plan,
                   f"{standard}, plan has {standard_plan}")

        # check the supply of the bank
        if site is not None and standard is not None:
            volts = STANDARD_VOLTS.get(standard)
            supply = BANK_VOLTS.get(bank)
            record(port, "vccio", volts is not None and volts == supply,
                   f"{standard} needs {volts} V, bank {bank} is at {supply} V")

        # check the differential rules
        if site is not None and standard in ("LVDS", "LVDS25"):
            if direction == "output":
                record(port, "lvds_output", bank in (2, 3) and site[2] == "A",
                       f"true LVDS output needs an A pin of bank 2 or 3, got {site[2]} pin of bank {bank}")
            else:
                resistor = lpf.iobuf.get(port, {}).get("DIFFRESISTOR")
                record(port, "lvds_input", site[2] in COMPLEMENT,
                       f"differential input on the {site[2]} pin, needs A or C")
                record(port, "termination", resistor == "100",
                       f"DIFFRESISTOR={resistor}, needs 100")

        # check dedicated clock pins
        for pattern, function, label in CLOCK_PINS:
            if site is not None and re.fullmatch(pattern, port):
                name = info.get("function", "")
                record(port, "clock_pin", re.fullmatch(function, name) is not None,
                       f"pin {pin} ({name or 'no function'}) is not a {label}")

        # check pin sharing
        if site is not None:
            others = [other for other in taken.get(site, []) if other != port]
            record(port, "unique", not others, f"pin {pin} also used by {', '.join(others)}")

    # check that every constraint names a port
    names = {port for port, _ in ports}
    for name in sorted(set(lpf.locate) | set(lpf.iobuf)):
        record(name, "port_exists", name in names, "constrained but not a top-level port")

    # check bank supplies
    for bank, (volts, lineno) in sorted(lpf.banks.items()):
        record(f"bank {bank}", "vccio", BANK_VOLTS.get(bank) == volts,
               f"line {lineno}: VCCIO {volts} V, plan has {BANK_VOLTS.get(bank)} V")

    # check clock constraints
    constrained = set()
    for kind, name, mhz, lineno in lpf.frequency:
        plan = [(value, port) for pattern, value, port in CLOCK_PLAN if re.fullmatch(pattern, name)]
        constrained.add(name)
        if record(name, "frequency", bool(plan), f"line {lineno}: clock not in the clock plan"):
            record(name, "frequency", mhz == plan[0][0],
                   f"line {lineno}: {mhz:g} MHz, plan has {plan[0][0]:g} MHz")
    for port, _ in ports:
        for pattern, value, is_port in CLOCK_PLAN:
            if is_port and re.fullmatch(pattern, port):
                record(port, "frequency", port in constrained, "clock input has no FREQUENCY")

    # print the pin table
    if not quiet:
        failed_rules = {}
        for subject, rule, ok, detail in results:
            if not ok:
                failed_rules.setdefault(subject, []).append(rule)
        print(f"{'port':16} {'dir':6} {'pin':5} {'bank':>4}  {'standard':10} {'function':16} result")
        for port, direction, pin, site, info, standard in rows:
            bad = failed_rules.get(port)
            print(f"{port:16} {direction:6} {pin or '-':5} {str(info.get('bank', '-')):>4}  "
                  f"{standard or '-':10} {info.get('function', '') or '-':16} "
                  f"{'FAIL ' + ','.join(bad) if bad else 'ok'}")
        for subject, rule, ok, detail in results:
            if not ok:
                print(f"FAIL {subject}: {rule}: {detail}")
        passed = sum(1 for r in results if r[2])
        print(f"{passed} passed, {len(results) - passed} failed")
    return results


def self_test(args):
    bad = ROOT / "tests" / "cases" / "bad_pins.lpf"
    print(f"self-test: checking {bad.relative_to(ROOT)}, which must fail")

    # run the check as CI would and expect the failing verdict
    run = subprocess.run([sys.executable, __file__, "--lpf", str(bad), "--top", str(args.top),
                          "--iodb", str(args.iodb)], capture_output=True, text=True)
    closing = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else ""
    verdict = run.returncode == 1 and re.fullmatch(r"\d+ passed, [1-9]\d* failed", closing)
    print(f"self-test: exit status {run.returncode}, '{closing}': {'failed as expected' if verdict else 'WRONG'}")

    results = check(bad, args.top, args.iodb, quiet=True)
    failures = {(subject, rule) for subject, rule, ok, _ in results if not ok}

    # planted faults, one per line of the bad constraints
    expected = [
        ("rx0_clk", "clock_pin"),
        ("rx1_data[0]", "bank"),
        ("rx0_data[1]", "unique"),
        ("rx0_data[2]", "lvds_input"),
        ("rx0_data[3]", "termination"),
        ("tx0_data[0]", "lvds_output"),
        ("tx1_data[0]", "standard"),
        ("tx1_data[0]", "vccio"),
        ("irq", "bank"),
        ("irq", "vccio"),
        ("rdy[0]", "unique"),
        ("rdy[1]", "unique"),
        ("rdy[2]", "io_type"),
        ("rdy[3]", "package"),
        ("qspi_io[0]", "locate"),
        ("spare_led", "port_exists"),
        ("bank 7", "vccio"),
        ("clk_core", "frequency"),
        ("constraints", "syntax"),
    ]
    clean = ["rx0_data[0]", "tx0_clk", "clk_ref"]

    errors = 0 if verdict else 1
    for subject, rule in expected:
        found = (subject, rule) in failures
        print(f"self-test: {subject} {rule}: {'flagged' if found else 'NOT FLAGGED'}")
        errors += not found
    for port in clean:
        wrong = [rule for subject, rule in failures if subject == port]
        print(f"self-test: {port} correct: {'passes' if not wrong else 'FLAGGED ' + ','.join(wrong)}")
        errors += bool(wrong)

    # an exception moves the planned bank of one port
    BANK_EXCEPTIONS["irq"] = (2, "self-test")
    results = check(bad, args.top, args.iodb, quiet=True)
    del BANK_EXCEPTIONS["irq"]
    moved = {rule for subject, rule, ok, _ in results if subject == "irq" and not ok}
    accepted = "bank" not in moved and "vccio" in moved
    print(f"self-test: irq with a bank 2 exception: {'bank accepted, supply flagged' if accepted else 'WRONG'}")
    errors += not accepted

    if errors:
        print(f"self-test: FAILED, {errors} wrong verdicts")
        return 1
    print(f"self-test: passed, {len(expected)} planted faults flagged")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the pin constraints against the pin and bank plan")
    parser.add_argument("--lpf", default=ROOT / "constraints" / "fallow_rm.lpf")
    parser.add_argument("--top", default=ROOT / "rtl" / "top" / "fallow_rm_top.sv")
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--self-test", action="store_true",
                        help="run on the bad constraints in tests/cases and expect every planted fault")
    args = parser.parse_args()

    # a check that cannot run fails
    for path in (args.top, args.iodb):
        if not Path(path).is_file():
            print(f"check_pins: missing {path}")
            return 1
    if args.self_test:
        return self_test(args)
    if not Path(args.lpf).is_file():
        print(f"check_pins: missing {args.lpf}")
        return 1

    print(f"check_pins: {args.lpf} against {args.top}")
    results = check(args.lpf, args.top, args.iodb)
    return 0 if all(ok for _, _, ok, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
