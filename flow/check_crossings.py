#!/usr/bin/env python3
"""Clock-domain crossing check"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

# Clock nets, by the name of the net at the flop's clock pin
DOMAINS = [
    (r"clk_ref_global$", "reference"),
    (r"clk_core$", "core"),
    (r"rx_word_clk\[(\d)\]$", "rx word"),
    (r"tx_word_clk$", "tx word"),
    (r"(qspi_)?sck$", "SCK"),
    (r"osc_clk$", "oscillator"),
]

# Pins that are sampled in a clock domain of their own interface are not crossings
SYNCHRONOUS_PINS = {"qspi_io", "qspi_sck"}

# Each crossing is tied to one row of the table by its destination and source names. The
# destination pattern is tried on the destination register, the source pattern on the source.
# The first row that matches wins, so the rows of the margin exchanges and the clock monitor
# come first: some of their names also fit the older host rows. Synthesis names nets after the
# cells they meet, so a register file flop can carry a made-up name that starts with "monitor.",
# and the monitor rows take only names from the source.
MONITOR = r"^monitor\.(?!.*_(TRELLIS|LUT4|CCU2C|DP16KD)_)|^clock_monitor\.sv"
ROWS = [
    (24, r"exchange\.request_meta", r"exchange\.request"),
    (25, r"exchange\.dst_data|margin_ctl|tx_margin_dst|level_exchange\.sv", r"exchange\.held"),
    (26, r"exchange\.ack_sync\.meta", r"exchange\.acknowledge"),
    (27, r"exchange\.src_status|margin_status|level_exchange\.sv", r"exchange\.(status_hold|answer_valid)"),
    (28, r"^regs\.|host_regs\.sv", r"snap_lane|snap_bits"),
    (29, r"discard_sync\.stage", r"discard_sync\.toggle"),
    (30, MONITOR, r"ref_count|ref_toggle"),
    (31, MONITOR, r"core_count|core_toggle"),
    (32, MONITOR, r"^PLL "),
    (33, MONITOR, r"mon_req_toggle"),
    (34, MONITOR, r"mon_req_(write|addr|wdata)|qspi_slave\.sv"),
    (35, r"^spi\.|qspi_slave\.sv", MONITOR + r"|^monitor_read_data(\[\d+\])?$"),
    (36, r"^spi\.|^mon_req_|qspi_slave\.sv", r"osc_reset|osc_rst|mon_rst"),
    (37, r"^delay cells", r"rx_delay_(loadn|move|direction)|tx_clock_(loadn|move|direction)"),
    (38, r"cflag|delay_control\.sv", r"^DELAYF "),
    (1, r"rx_status.*aligned_sync\.meta", r"aligned"),
    (2, r"(code_error|align_loss|cb_drop)_sync\.stage", r"(code_error|align_loss|cb_drop)_sync\.toggle"),
    (3, r"event_fifo\.(wgray_meta|rgray_meta)", r"event_fifo\.(wgray|rgray)"),
    (3, r"(event_fifo|ev_rdata)", r"event_fifo|ev_wdata"),
    (4, r"\.store\.", r"store_w|\.store\."),
    (5, r"released_sync\.meta", r"released_sync\.src_gray"),
    (6, r"buffer\.bank", r"fb_w|buffer\.bank"),
    (7, r"words_sync\.meta", r"words_sync\.src_gray"),
    (8, r"frames_sync\.meta", r"read_toggle"),
    (9, r"release_fifo\.(wgray_meta|rgray_meta)", r"release_fifo\.(wgray|rgray)"),
    (9, r"(release_fifo|rel_rdata)", r"release_fifo|rel_data"),
    (10, r"late_sync\.stage", r"late_sync\.toggle"),
    (11, r"(clock|control).*toggle_sync\.meta|activity", r"word_count|divide|activity"),
    (12, r"link_reset\.stage|bridge\.(a|b)_side\.stage", r"."),
    (13, r"^(edge clock cells)", r"."),
    (14, r"tx_lock_sync\.meta|lock_sync", r"PLL"),
    (15, r"(core|ref|board|osc)_reset\.stage", r"rst_n|PLL"),
    (16, r"strobe_sync", r"slot_strobe"),
    (17, r"request_sync|req_toggle_sync|toggle_sync\.stage", r"req_toggle"),
    (18, r"^regs\.|host_regs\.sv", r"^req_|^spi\."),
    (19, r"^spi\.|qspi_slave\.sv", r"read_data|regs\.|host_regs\.sv"),
    (20, r"^(req_|spi\.)", r"board_rst|board_reset"),
    (21, r"^spi\.|^req_|qspi_slave\.sv", r"qspi_cs_n"),
    (22, r"running_sync\.meta", r"running"),
    (23, r"clock_loss_sync\.stage", r"clock_loss_sync\.toggle"),
]


def fail(message):
    print("crossings: FAIL, " + message)
    sys.exit(1)


# ---------------------------------------------------------------- crossing table of the document

def read_table(path):
    """Rows of the crossing table: number -> dict(from, to, signal, method, bound)."""
    text = open(path).read()
    start = text.find("Clock-domain crossings")
    if start < 0:
        fail("no crossing table in %s" % path)
    rows, current, field_text = {}, None, []
    keys = ["row", "from", "to", "signal", "method", "bound"]

    def flush():
        if current is not None and field_text:
            current["cells"].append(" ".join(field_text))

    for line in text[start:].splitlines():
        row_start = re.match(r"^   \* - (.*)$", line)
        cell_start = re.match(r"^     - (.*)$", line)
        if row_start:
            flush()
            current = {"cells": []}
            field_text = [row_start.group(1).strip()]
            rows.setdefault("_list", []).append(current)
        elif cell_start and current is not None:
            flush()
            field_text = [cell_start.group(1).strip()]
        elif current is not None and line.startswith("       ") and line.strip():
            field_text.append(line.strip())
        elif current is not None and line.strip() and not line.startswith(" "):
            flush()
            current, field_text = None, []
    flush()

    table = {}
    for entry in rows.get("_list", []):
        cells = entry["cells"]
        if len(cells) != len(keys) or not cells[0].isdigit():
            continue
        table[int(cells[0])] = dict(zip(keys, cells))
    if not table:
        fail("the crossing table in %s has no rows" % path)
    return table


def row_bound(row, destination_period, table=None):
    """Bound in ns: the smallest figure after 'below' or 'shorter than', else the destination period."""
    same = re.match(r"as row (\d+)", row["bound"])
    if same and table and int(same.group(1)) in table:
        row = table[int(same.group(1))]
    figures = []
    for phrase in re.finditer(r"(below|shorter than)[^.]*?\(?([\d.]+) ns", row["bound"]):
        figures.append(float(phrase.group(2)))
    return (min(figures), "table") if figures else (destination_period, "destination period")


# ------------------------------------------------------------------------------ netlist analysis

class Netlist:
    def __init__(self, path):
        data = json.load(open(path))
        tops = [name for name, module in data["modules"].items()
                if module.get("attributes", {}).get("top")]
        self.module = data["modules"][tops[0] if tops else "fallow_rm_top"]
        self.cells = self.module["cells"]
        self.name_of = {}
        self.async_reg = set()
        self.async_names = {}
        for name, net in sorted(self.module["netnames"].items(),
                                key=lambda item: (item[1].get("hide_name", 0),) + readable(item[0])):
            marked = "async_reg" in net.get("attributes", {})
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                self.name_of.setdefault(bit, name if len(net["bits"]) == 1 else "%s[%d]" % (name, index))
                if marked:
                    self.async_reg.add(bit)
                    self.async_names.setdefault(bit, name)
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)
        self.pin_of = {}
        for name, port in self.module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.pin_of[bit] = name
        self.memo = {}
        self.names_of = collections.defaultdict(list)
        self.clock_memo = {}

    def clock_domain(self, bit, inverted=False):
        if not self.names_of:
            for name, net in self.module["netnames"].items():
                for index, net_bit in enumerate(net["bits"]):
                    if isinstance(net_bit, int):
                        self.names_of[net_bit].append(name if len(net["bits"]) == 1 else "%s[%d]" % (name, index))
        if (bit, inverted) in self.clock_memo:
            return self.clock_memo[bit, inverted]
        names = self.names_of.get(bit, [])
        for name in names:
            for pattern, domain in DOMAINS:
                match = re.search(pattern, name)
                if match:
                    label = domain + (" %s" % match.group(1) if domain == "rx word" else "")
                    self.clock_memo[bit, inverted] = label + (" (falling)" if inverted else "")
                    return self.clock_memo[bit, inverted]
        return "unknown clock " + (names[0] if names else str(bit))

    def cell_clock(self, cell, port, mux=None):
        inverted = mux is not None and cell["parameters"].get(mux, "").strip() == "INV"
        return self.clock_domain(cell["connections"][port][0], inverted)

    def ram_read_clock(self, cell, port):
        if cell["type"] == "DP16KD":
            if port.startswith("DOB") or parameter(cell, "DATA_WIDTH_B", 18) == 36:
                return self.cell_clock(cell, "CLKB", "CLKBMUX")
            return self.cell_clock(cell, "CLKA", "CLKAMUX")
        return None

    def all_names(self, cell_name):
        """Every net name of a register's output, for matching against the table."""
        cell = self.cells.get(cell_name)
        if cell is None:
            return [cell_name]
        if not self.names_of:
            self.clock_domain(-1)
        names = [cell_name] + self.source_lines(cell)
        if cell["type"] == "TRELLIS_FF":
            names += [bus(name) for name in self.own_names(cell)]
        return names

    def own_names(self, cell):
        """Names of a flop's output, the synchronizer's own name first."""
        bit = cell["connections"]["Q"][0]
        names = sorted(self.names_of.get(bit, []), key=readable)
        if bit in self.async_names:
            names.insert(0, self.async_names[bit])
        return names

    @staticmethod
    def source_lines(cell):
        """RTL lines of a cell, as 'file.sv:line'."""
        lines = []
        for entry in cell.get("attributes", {}).get("src", "").split("|"):
            match = re.match(r"(?:.*/)?(rtl/.*?\.sv):(\d+)", entry)
            if match:
                lines.append("%s:%s" % (match.group(1).rsplit("/", 1)[-1], match.group(2)))
        return lines

    def register_name(self, cell_name):
        cell = self.cells[cell_name]
        name = cell_name
        if cell["type"] == "TRELLIS_FF":
            if not self.names_of:
                self.clock_domain(-1)
            name = (self.own_names(cell) or [cell_name])[0]
        # Fall back on the RTL line when synthesis has left only made-up names
        if readable(name)[0] and self.source_lines(cell):
            return self.source_lines(cell)[0]
        return name

    def sources(self, bit):
        """Set of (domain, source name, source cell) reaching this bit through logic."""
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = frozenset()
        found = set()
        if bit in self.pin_of:
            pin = self.pin_of[bit]
            if pin not in SYNCHRONOUS_PINS:
                found.add(("pin", pin, None))
        elif bit in self.driver:
            name, port = self.driver[bit]
            cell = self.cells[name]
            kind = cell["type"]
            if kind == "TRELLIS_FF":
                found.add((self.cell_clock(cell, "CLK", "CLKMUX"), self.register_name(name), name))
            elif kind == "DP16KD":
                found.add((self.ram_read_clock(cell, port), name, name))
            elif kind == "TRELLIS_DPR16X4":
                found.add((self.cell_clock(cell, "WCK", "WCKMUX"), name, name))
                for address in cell["connections"]["RAD"]:
                    found |= self.sources(address)
            elif kind == "IDDRX2F":
                found.add((self.cell_clock(cell, "SCLK"), name, name))
            elif kind == "EHXPLLL" and port == "LOCK":
                found.add(("PLL", "PLL " + name, name))
            elif kind == "DELAYF" and port == "CFLAG":
                found.add(("delay cells", "DELAYF " + name, name))
            elif kind in ("DELAYF", "DELAYG"):
                found |= self.sources(cell["connections"]["A"][0])
            elif kind in ("EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA", "OSCG"):
                found.add(("clock", name, name))
            else:
                for input_port, direction in cell["port_directions"].items():
                    if direction == "input":
                        for input_bit in cell["connections"][input_port]:
                            found |= self.sources(input_bit)
        result = frozenset(found)
        self.memo[bit] = result
        return result

    def endpoints(self):
        """(cell name, port group, clock domain, kind, input bits) of every clocked input."""
        for name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind == "TRELLIS_FF":
                domain = self.cell_clock(cell, "CLK", "CLKMUX")
                yield name, "DI", domain, "data", connections["DI"]
                if cell["parameters"].get("CEMUX", "").strip() not in ("1", ""):
                    yield name, "CE", domain, "data", connections.get("CE", [])
                if cell["parameters"].get("LSRMUX", "").strip() != "" and "LSR" in connections:
                    reset = "reset" if cell["parameters"].get("SRMODE", "") == "ASYNC" else "data"
                    yield name, "LSR", domain, reset, connections["LSR"]
            elif kind == "DP16KD":
                # A 36-bit write takes its upper half on DIB, which then belongs to port A
                wide = parameter(cell, "DATA_WIDTH_A", 18) == 36
                for side in "AB":
                    domain = self.cell_clock(cell, "CLK" + side, "CLK%sMUX" % side)
                    pattern = r"(AD|WE|CE|RST|OCE|CS)%s" % side if side == "B" and wide else \
                        r"(DI|AD|WE|CE|RST|OCE|CS)%s|DIB" % side if wide else r"(DI|AD|WE|CE|RST|OCE|CS)%s" % side
                    bits = [bit for port, value in connections.items() if re.match(pattern, port) for bit in value]
                    yield name, "port " + side, domain, "ram", bits
            elif kind == "TRELLIS_DPR16X4":
                domain = self.cell_clock(cell, "WCK", "WCKMUX")
                yield name, "write", domain, "ram", connections["DI"] + connections["WAD"] + connections["WRE"]
            elif kind in ("IDDRX2F", "ODDRX2F"):
                domain = self.cell_clock(cell, "SCLK")
                if kind == "ODDRX2F":
                    data = [bit for port in ("D0", "D1", "D2", "D3") for bit in connections[port]]
                    yield name, "D", domain, "data", data
                yield name, "RST", "edge clock cells", "data", connections["RST"]
                if "ALIGNWD" in connections and kind == "IDDRX2F":
                    yield name, "ALIGNWD", domain, "data", connections["ALIGNWD"]
            elif kind == "CLKDIVF":
                yield name, "RST", "edge clock cells", "data", connections["RST"]
            elif kind == "ECLKSYNCB":
                yield name, "STOP", "edge clock cells", "data", connections["STOP"]
            elif kind == "ECLKBRIDGECS":
                yield name, "SEL", "edge clock cells", "data", connections["SEL"]
            elif kind == "DELAYF":
                # The tap controls are untimed inputs of the I/O logic, so they form a domain of
                # their own, like the edge clock controls.
                for port in ("LOADN", "MOVE", "DIRECTION"):
                    yield name, port, "delay cells", "data", connections.get(port, [])


def parameter(cell, name, default):
    value = str(cell["parameters"].get(name, default)).strip()
    return int(value, 2) if value and set(value) <= {"0", "1"} and len(value) > 8 else int(value)


def readable(name):
    """Sort key that prefers names from the source over names made up by synthesis."""
    made_up = bool(re.search(r"_(TRELLIS|LUT4|CCU2C|DP16KD)_|\$", name))
    return (made_up, len(name))


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def base_domain(domain):
    """Both edges of a clock are one domain, because nextpnr times the paths between them."""
    return domain.replace(" (falling)", "")


UNTIMED_CELLS = ("edge clock cells", "delay cells")


def find_crossings(netlist):
    """Crossings grouped by (destination bus, source bus)."""
    crossings = collections.OrderedDict()
    for name, group, domain, kind, bits in netlist.endpoints():
        for bit in bits:
            for source_domain, source_name, source_cell in netlist.sources(bit):
                if base_domain(source_domain) == base_domain(domain):
                    continue
                if kind == "ram":
                    destination = bus(re.sub(r"\.mem(\.\d+)*$|\$.*$", "", name))
                    destination_cell = name
                else:
                    destination = bus(netlist.register_name(name)) if group in ("DI", "CE", "LSR") else name
                    destination_cell = name
                if domain in UNTIMED_CELLS:
                    destination = "%s (%s %s)" % (domain, netlist.cells[name]["type"], group)
                key = (destination, bus(source_name), domain, source_domain, kind)
                entry = crossings.setdefault(key, {"bits": set(), "pairs": set(), "async_reg": True,
                                                   "groups": set(), "names": set([destination]),
                                                   "sources": set([bus(source_name)])})
                if domain not in UNTIMED_CELLS:
                    entry["names"].update(netlist.all_names(name))
                if source_cell is not None:
                    entry["sources"].update(netlist.all_names(source_cell))
                entry["bits"].add(bit)
                entry["groups"].add(group)
                entry["pairs"].add((source_cell, destination_cell))
                if kind == "ram" or group != "DI" and kind != "reset":
                    entry["async_reg"] = False
                elif kind in ("data", "reset"):
                    q = netlist.cells[name]["connections"].get("Q", [None])[0]
                    if q not in netlist.async_reg:
                        entry["async_reg"] = False
    return crossings


def dual_clock_rams(netlist):
    """RAMs whose write and read ports run on different clocks."""
    found = []
    for name, cell in netlist.cells.items():
        if cell["type"] != "DP16KD":
            continue
        connections = cell["connections"]
        writes = [side for side in "AB" if any(bit not in ("0", 0) for bit in connections.get("WE" + side, []))]
        if not writes:
            continue
        write_domain = netlist.cell_clock(cell, "CLK" + writes[0], "CLK%sMUX" % writes[0])
        read_domain = netlist.ram_read_clock(cell, "DOB0")
        if write_domain != read_domain:
            found.append((name, write_domain, read_domain))
    return found


# --------------------------------------------------------------------------------- classification

def classify(key, entry, netlist):
    destination, source, domain, source_domain, kind = key
    width = len(entry["bits"])
    if source_domain.startswith("unknown") or domain.startswith("unknown"):
        return None, "unknown clock"
    if source_domain == "clock":
        return None, "clock net used as data"
    source_cell = min(entry["pairs"], key=str)[0]
    source_type = netlist.cells[source_cell]["type"] if source_cell in netlist.cells else "pin"
    if source_type in ("DP16KD", "TRELLIS_DPR16X4"):
        return "dual-clock RAM", None
    if entry["async_reg"]:
        if kind == "reset":
            return "reset synchronizer", None
        if width > 1 and "gray" in source.lower():
            return "Gray count", None
        # A bus of toggles is a set of independent flags, one a bit, and its row must say so
        if width > 1 and "toggle" in source.lower():
            return "toggle levels", None
        if width > 1:
            return None, "%d-bit binary bus into a synchronizer" % width
        return "synchronizer", None
    return ("asynchronous reset" if kind == "reset" else "held by protocol"), None


METHOD_WORDS = {
    "dual-clock RAM": ("dual-clock",),
    "reset synchronizer": ("reset synchronizer",),
    "Gray count": ("gray",),
    "toggle levels": ("toggle levels",),
    "synchronizer": ("two flops", "toggle", "gray"),
    "held by protocol": ("held by protocol", "sequenced"),
    "asynchronous reset": ("asynchronous reset",),
}


def match_row(key, structure, table, names=(), sources=()):
    destination, source, domain, source_domain, kind = key
    names = set(names) | {destination}
    sources = set(sources) | {source}
    for number, destination_pattern, source_pattern in ROWS:
        if number not in table:
            continue
        if not any(re.search(destination_pattern, name) for name in names):
            continue
        if not any(re.search(source_pattern, name) for name in sources):
            continue
        if not (names_domain(table[number]["from"], source_domain) and
                names_domain(table[number]["to"], domain)):
            continue
        method = table[number]["method"].lower()
        if structure and any(word in method for word in METHOD_WORDS[structure]):
            return number
    return None


def names_domain(cell, domain):
    """Whether a From or To cell of the table names the domain; a reset bridge joins any two."""
    cell = cell.lower()
    word = re.sub(r" \d+$", "", base_domain(domain)).lower()
    return word in cell or "side of a bridge" in cell


# -------------------------------------------------------------------------------- routed delays

PERIODS = {"reference": 40.0, "core": 1000.0 / 90, "rx word": 8.0, "tx word": 8.0, "SCK": 20.0,
           "oscillator": 1000.0 / 89.125, "edge clock cells": 40.0, "delay cells": 64.0}


def period_of(domain):
    for name, period in PERIODS.items():
        if domain.startswith(name):
            return period / (2 if "falling" in domain else 1)
    return None


def report_domain(event):
    """Domain name of a nextpnr clock event such as 'negedge $glbnet$qspi_sck$TRELLIS_IO_IN'."""
    edge, _, net = event.partition(" ")
    net = re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net)
    for pattern, domain in DOMAINS:
        match = re.search(pattern, net)
        if match:
            label = domain + (" %s" % match.group(1) if domain == "rx word" else "")
            return label + (" (falling)" if edge == "negedge" else "")
    return event


def synthesized_name(name):
    """nextpnr splits carry and LUT RAM cells and appends a suffix to each part."""
    return name if name.startswith("$") else re.sub(r"\$[A-Z0-9_]+$", "", name)


class Routed:
    def __init__(self, path):
        report = json.load(open(path))
        self.net_delay = collections.defaultdict(float)
        self.arrival = collections.defaultdict(float)
        for net in report.get("detailed_net_timings", []):
            for endpoint in net["endpoints"]:
                delay = endpoint["delay"]
                delay = max(delay) if isinstance(delay, list) else delay
                pair = (synthesized_name(net["driver"]), synthesized_name(endpoint["cell"]))
                self.net_delay[pair] = max(self.net_delay[pair], delay)
                pin = (synthesized_name(endpoint["cell"]), endpoint["port"])
                self.arrival[pin] = max(self.arrival[pin], delay)
        if not self.net_delay:
            fail("%s has no detailed net timings (run nextpnr with --detailed-timing-report)" % path)
        self.logic_delay = 0.0
        self.pair_worst = {}
        for path_entry in report.get("critical_paths", []):
            pair = (report_domain(path_entry["from"]), report_domain(path_entry["to"]))
            total = sum(step["delay"] for step in path_entry["path"])
            self.pair_worst[pair] = max(self.pair_worst.get(pair, 0.0), total)
        for path_entry in report.get("critical_paths", []):
            for step in path_entry["path"]:
                if step["type"] == "logic":
                    self.logic_delay = max(self.logic_delay, step["delay"])
        self.logic_delay = self.logic_delay or 0.5

    def path_delay(self, netlist, source_cell, destination_cell):
        """Largest routed delay from the source cell's output to the destination cell."""
        memo = {}

        def arrival(cell_name):
            if cell_name == source_cell:
                return 0.0
            if cell_name in memo:
                return memo[cell_name]
            memo[cell_name] = None
            cell = netlist.cells[cell_name]
            best = None
            for port, direction in cell["port_directions"].items():
                if direction != "input":
                    continue
                for bit in cell["connections"][port]:
                    driver = netlist.driver.get(bit) if isinstance(bit, int) else None
                    if driver is None:
                        continue
                    upstream = driver[0]
                    if upstream != source_cell and netlist.cells[upstream]["type"] in SEQUENTIAL:
                        continue
                    before = arrival(upstream)
                    if before is None:
                        continue
                    wire = self.net_delay.get((upstream, cell_name))
                    if wire is None:
                        continue
                    total = before + wire + (self.logic_delay if cell_name != destination_cell else 0.0)
                    best = total if best is None else max(best, total)
            memo[cell_name] = best
            return best

        return arrival(destination_cell)


SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "IDDRX2F", "ODDRX2F", "EHXPLLL", "CLKDIVF",
              "ECLKSYNCB", "ECLKBRIDGECS", "DELAYF", "OSCG"}


# ------------------------------------------------------------------------- output crossing reset

def reset_catch_bound(path):
    """Largest time in ns from the core end of an output crossing to its word-clock end catching a reset."""
    text = " ".join(open(path).read().split())
    match = re.search(r"word-clock end catches the reset less than about ([\d.]+) ns after the core end", text)
    if not match:
        fail("%s gives no bound for the word-clock end of an output crossing catching a reset" % path)
    return float(match.group(1))


def flops_of(netlist, net):
    """Flops that drive a bit of the named net."""
    bits = netlist.module["netnames"].get(net, {}).get("bits", [])
    return sorted(name for name, cell in netlist.cells.items()
                  if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"][0] in bits)


def check_reset_catch(netlist, routed, bound, basis):
    """Routed arrival of the core reset at both ends of every transmit bridge.

    nextpnr gives each endpoint of a net the arrival time from the clock edge of the path's start
    flop, and at each clear the latest arrival of any of its start flops is taken. At the
    word-clock end these are the core reset and transmit reset flops. The core end asserts no
    earlier than the core reset flop, so the figure bounds how long after the core end the
    word-clock end catches the reset.
    """
    print()
    print("crossings: output crossing reset, routed arrival at the asynchronous clear of each end")
    print("%-8s %14s %14s  %s" % ("carrier", "word-clock end", "core end", ""))
    problems, worst = 0, None
    for carrier in range(4):
        bridge = "g_carrier[%d].tx_bridge" % carrier
        delays = {}
        for side in ("b_side", "a_side"):
            flops = flops_of(netlist, "%s.%s.stage" % (bridge, side))
            found = [routed.arrival.get((flop, "LSR")) for flop in flops]
            delays[side] = None if len(flops) != 2 or None in found else max(found)
        if delays["b_side"] is None or delays["a_side"] is None:
            problems += 1
            print("%-8d %14s %14s  FAIL no routed arrival at %s" % (carrier, "-", "-", bridge))
            continue
        status = "FAIL" if delays["b_side"] > bound else ""
        problems += bool(status)
        worst = delays["b_side"] if worst is None else max(worst, delays["b_side"])
        print("%-8d %14.3f %14.3f  %s" % (carrier, delays["b_side"], delays["a_side"], status))
    if worst is not None:
        print("crossings: the word-clock ends catch the core reset within %.3f ns, bound %.3f ns (%s)%s"
              % (worst, bound, basis, ", FAIL" if worst > bound else ""))
    return problems


# ------------------------------------------------------------------------------------ self-test

def self_test(options):
    """Break four crossings of the netlist and check that each one is reported."""
    data = json.load(open(options.netlist))
    tops = [name for name, module in data["modules"].items() if module.get("attributes", {}).get("top")]
    module = data["modules"][tops[0] if tops else "fallow_rm_top"]
    netnames, cells = module["netnames"], module["cells"]

    # Drop the synchronizer mark of one Gray count, so its first stage is a plain flop
    target = "g_carrier[0].buffer.frame_slot[0].words_sync.meta"
    if target not in netnames or "async_reg" not in netnames[target].get("attributes", {}):
        fail("self-test: %s is not a marked synchronizer in %s" % (target, options.netlist))
    del netnames[target]["attributes"]["async_reg"]

    # Feed a core-domain register straight from a transmit-domain flop
    source = netnames["g_carrier[0].late_sync.toggle"]["bits"][0]
    victim = netnames["regs.access_data"]["bits"][0]
    flops = [cell for cell in cells.values()
             if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"] == [victim]]
    if not flops:
        fail("self-test: no flop drives regs.access_data[0]")
    flops[0]["connections"]["DI"] = [source]

    # Drop the mark of a margin exchange's request synchronizer
    exchange = "g_rx[0].exchange.request_meta"
    if exchange not in netnames or "async_reg" not in netnames[exchange].get("attributes", {}):
        fail("self-test: %s is not a marked synchronizer in %s" % (exchange, options.netlist))
    del netnames[exchange]["attributes"]["async_reg"]

    # Step a lane delay from a core-domain flop instead of its link's controller
    delays = sorted(name for name, cell in cells.items() if cell["type"] == "DELAYF")
    if not delays:
        fail("self-test: no DELAYF in %s" % options.netlist)
    driven = {cell["connections"]["Q"][0] for cell in cells.values() if cell["type"] == "TRELLIS_FF"}
    address = [bit for bit in netnames["regs.access_addr"]["bits"] if bit in driven]
    if not address:
        fail("self-test: no flop drives regs.access_addr in %s" % options.netlist)
    cells[delays[0]]["connections"]["MOVE"] = [address[0]]
    delay_move = "delay cells (DELAYF MOVE)"

    os.makedirs(options.self_test, exist_ok=True)
    bad = os.path.join(options.self_test, "bad_crossings.json")
    json.dump(data, open(bad, "w"))
    print("crossings: self-test netlist with four broken crossings in %s" % bad)
    result = subprocess.run([sys.executable, __file__, "--netlist", bad, "--doc", options.doc],
                            capture_output=True, text=True)
    open(os.path.join(options.self_test, "bad_crossings.txt"), "w").write(result.stdout)
    failures = [line for line in result.stdout.splitlines() if "FAIL" in line]
    names = (target, "regs.access_data", exchange, delay_move)
    caught = [name for name in names if any(name in line for line in failures)]
    for line in failures[:6]:
        print("    " + line.strip())
    if result.returncode != 1 or len(caught) != len(names):
        fail("self-test: the broken crossings were not all reported (%s)" % ", ".join(caught or ["none"]))
    print("crossings: self-test passed, all four broken crossings reported")

    # Tighten the bound of the output crossing reset below any routed path
    if options.report:
        command = [sys.executable, __file__, "--netlist", options.netlist, "--doc", options.doc,
                   "--report", options.report, "--reset-path-only", "--reset-bound", "0.1"]
        result = subprocess.run(command, capture_output=True, text=True)
        open(os.path.join(options.self_test, "tight_reset.txt"), "w").write(result.stdout)
        lines = [line for line in result.stdout.splitlines() if "catch the core reset" in line]
        for line in lines:
            print("    " + line.strip())
        if result.returncode != 1 or not lines or "FAIL" not in lines[-1]:
            fail("self-test: a reset bound of 0.1 ns was not reported as exceeded")
        print("crossings: self-test passed, the output crossing reset fails a bound of 0.1 ns")
    return 0


# ----------------------------------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default="build/synth/fallow_rm.json")
    parser.add_argument("--doc", default="doc/clocking.rst")
    parser.add_argument("--report", help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--routed", help="nextpnr --write JSON of the same run, to check it matches")
    parser.add_argument("--self-test", metavar="DIR",
                        help="write a netlist with four broken crossings into DIR and check that each fails, "
                             "and with --report check that a tightened reset bound fails")
    parser.add_argument("--reset-bound", type=float, metavar="NS",
                        help="bound on the output crossing reset path instead of the one in the document")
    parser.add_argument("--reset-path-only", action="store_true",
                        help="check only the routed output crossing reset path")
    options = parser.parse_args()
    if options.self_test:
        return self_test(options)

    table = read_table(options.doc)
    print("crossings: %d rows in the crossing table of %s" % (len(table), options.doc))
    if options.reset_bound is None:
        reset_bound, reset_basis = reset_catch_bound(options.doc), options.doc
    else:
        reset_bound, reset_basis = options.reset_bound, "--reset-bound"
    print("crossings: reading %s" % options.netlist)
    netlist = Netlist(options.netlist)

    if options.reset_path_only:
        if not options.report:
            fail("--reset-path-only needs --report")
        problems = check_reset_catch(netlist, Routed(options.report), reset_bound, reset_basis)
        print()
        print("crossings: FAIL, %d problems" % problems if problems else "crossings: output crossing reset within its bound")
        return 1 if problems else 0

    crossings = find_crossings(netlist)
    print("crossings: %d crossing groups" % len(crossings))

    problems = 0
    results = []
    print()
    print("%-4s %-22s %-18s %-5s %-58s %-40s" % ("row", "structure", "from -> to", "bits", "destination", "source"))
    for key, entry in sorted(crossings.items(), key=lambda item: item[0]):
        destination, source, domain, source_domain, kind = key
        structure, reason = classify(key, entry, netlist)
        row = match_row(key, structure, table, entry["names"], entry["sources"]) if structure else None
        if structure is None:
            status = "FAIL " + reason
        elif row is None:
            status = "FAIL not in the table as %s" % structure
        else:
            status = ""
        if status:
            problems += 1
        results.append((key, entry, structure, row))
        print("%-4s %-22s %-18s %-5d %-58s %-40s %s" % (
            row or "-", structure or "-", "%s -> %s" % (source_domain, domain), len(entry["bits"]),
            destination[:58], source[:40], status))

    print()
    for name, write_domain, read_domain in dual_clock_rams(netlist):
        key = (name, name, read_domain, write_domain, "ram")
        row = match_row(key, "dual-clock RAM", table)
        status = "" if row else "  FAIL not in the table"
        problems += bool(status)
        print("ram  %-60s %s -> %s, row %s%s" % (name, write_domain, read_domain, row, status))

    # Check the routed delay of every crossing path
    if options.report:
        print()
        print("crossings: routed delays from %s" % options.report)
        routed = Routed(options.report)
        if options.routed:
            routed_modules = json.load(open(options.routed))["modules"]
            routed_cells = set(next(iter(routed_modules.values()))["cells"])
            missing = [name for key, entry, _, _ in results for pair in entry["pairs"] for name in pair
                       if netlist.cells.get(name, {}).get("type") == "TRELLIS_FF" and name not in routed_cells]
            if missing:
                fail("the routed netlist does not match %s (%d crossing cells missing)"
                     % (options.netlist, len(missing)))
        print("%-4s %-58s %-40s %8s %8s  %s" % ("row", "destination", "source", "delay", "bound", "basis"))
        unmatched = 0
        for key, entry, structure, row in results:
            destination, source, domain, source_domain, kind = key
            if source_domain in ("pin", "PLL"):
                continue
            worst = None
            for source_cell, destination_cell in entry["pairs"]:
                if source_cell is None or netlist.cells.get(source_cell, {}).get("type") == "EHXPLLL":
                    continue
                delay = routed.path_delay(netlist, source_cell, destination_cell)
                if delay is not None:
                    worst = delay if worst is None else max(worst, delay)
            basis_prefix = ""
            if worst is None and (source_domain, domain) in routed.pair_worst:
                worst = routed.pair_worst[source_domain, domain]
                basis_prefix = "worst path between the clocks, "
            if worst is None:
                # nextpnr does not time the fabric nets into the I/O logic, so these stay unchecked
                io_logic = re.search(r"\((IDDRX2F|ODDRX2F|DELAYF) ", destination) or \
                    source_domain == "delay cells"
                unmatched += 1
                problems += not io_logic
                print("%-4s %-58s %-40s %8s %8s  %s" % (row or "-", destination[:58], source[:40], "-", "-",
                                                       "I/O logic, not timed" if io_logic else
                                                       "FAIL no routed path in the report"))
                continue
            if row and table[row]["bound"].lower().startswith("none"):
                bound, basis = None, "no bound in the table"
            else:
                bound, basis = row_bound(table[row], period_of(domain), table) if row else (period_of(domain), "period")
            basis = basis_prefix + basis
            status = "" if bound is None or worst <= bound else "FAIL"
            problems += status == "FAIL"
            print("%-4s %-58s %-40s %8.3f %8s  %s %s" % (row or "-", destination[:58], source[:40], worst,
                                                        "-" if bound is None else "%.3f" % bound, basis, status))
        print("crossings: %d paths without a routed delay" % unmatched)
        problems += check_reset_catch(netlist, routed, reset_bound, reset_basis)

    print()
    if problems:
        print("crossings: FAIL, %d problems" % problems)
        return 1
    print("crossings: every crossing is listed and recognised" + (", and within its bound" if options.report else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
