"""Host scripts for the testbench's host pipes"""

import os
import select
import sys

from . import board, host as procedures
from .host import LANES, HostError

# Planted errors and code errors are counted exactly, a snapshot must clear before they begin
CLEAR_LEAD_NS = 2_000
# Taps next to the edge of a modelled eye may go either way
EDGE_TAPS = 2
CENTRE_TOLERANCE_TAPS = 2


def integer(text):
    return int(str(text), 0)


def integers(text):
    return [integer(item) for item in str(text).split(",") if item != ""]


def lane_counts(text):
    """Parse 'lane:count,...' (or 'link.lane:count,...') into a dict."""
    counts = {}
    for item in str(text).split(","):
        if not item:
            continue
        where, count = item.split(":")
        key = tuple(integer(part) for part in where.split(".")) if "." in where else integer(where)
        counts[key] = integer(count)
    return counts


def parse(tokens):
    """key=value arguments and the other tokens, in order."""
    named, rest = {}, []
    for token in tokens:
        if "=" in token:
            key, value = token.split("=", 1)
            named[key] = value
        else:
            rest.append(token)
    return named, rest


def check(host, condition, text):
    if not condition:
        host.fail(text)
    return bool(condition)


def per_lane(text, default):
    values = integers(text) if text is not None else [default]
    if len(values) == 1:
        values = values * LANES
    if len(values) != LANES:
        raise HostError("expected one value or eight, got %s" % text)
    return values


# Scripts

def eye_scan(host, args, rest):
    """Scan an input link and check the scan against the lane model.

    Every tap at least EDGE_TAPS from the edge of a modelled eye must be error-free exactly when
    the model says so (so a skewed lane fails at zero trims), every chosen trim must lie within
    CENTRE_TOLERANCE_TAPS of the model's eye centre, and a lane whose eyes the range cuts must be
    reported not found and keep its trim.
    """
    link = integer(args["link"])
    offsets = per_lane(args.get("offsets"), 0)
    eyes = per_lane(args.get("eyes"), board.EYE_PS)
    result = procedures.eye_scan(host, link, integer(args.get("dwell", procedures.DWELL_BITS)))
    taps = procedures.trim_range(link)

    for lane in range(LANES):
        model = board.model_scan(link, offsets[lane], eyes[lane])
        measured = [tap[lane] for tap in result.clean]
        wrong = [trim for trim, seen, expected in zip(taps, measured, model)
                 if seen != expected and abs(board.sample_margin_taps(offsets[lane], trim, eyes[lane])) >= EDGE_TAPS]
        check(host, not wrong, "lane %d: %d taps differ from the lane model (%d ps, eye %d ps), first at trim %d"
              % (lane, len(wrong), offsets[lane], eyes[lane], wrong[0] if wrong else 0))
        zero = measured[taps.index(0)]
        host.note("lane %d: %s at trim 0" % (lane, "error-free" if zero else "fails"))

        expected = board.model_trim(link, offsets[lane], eyes[lane])
        if expected is None:
            check(host, not result.found[lane] and result.trims[lane] == result.before[lane],
                  "lane %d: the model has no eye inside the range, the scan chose %d" % (lane, result.trims[lane]))
        elif check(host, result.found[lane], "lane %d: no eye found, the model's centre is %d" % (lane, expected)):
            check(host, abs(result.trims[lane] - expected) <= CENTRE_TOLERANCE_TAPS,
                  "lane %d: trim %d, the model's eye centre is %d" % (lane, result.trims[lane], expected))

    # Read the trims back
    for lane, trim in enumerate(procedures.read_rx_trims(host, link)):
        check(host, trim == result.trims[lane], "lane %d: RX_TRIM reads %d, %d was written" % (lane, trim, result.trims[lane]))


def trims(host, args, rest):
    """Apply given trims to an input link and read them back."""
    link = integer(args["link"])
    values = per_lane(args["trims"], 0)
    procedures.apply_rx_trims(host, link, values)
    for lane, trim in enumerate(procedures.read_rx_trims(host, link)):
        check(host, trim == values[lane], "lane %d: RX_TRIM reads %d, %d was written" % (lane, trim, values[lane]))
    host.note("input link %d trims %s applied" % (link, ",".join(map(str, values))))


def rx_test(host, args, rest):
    link, on = integer(args["link"]), bool(integer(args.get("test", 1)))
    procedures.rx_test(host, link, on)
    host.note("input link %d test mode %s" % (link, "taken" if on else "left"))


def tx_test(host, args, rest):
    """Change an output link's test mode, and check its discarded frames when the count is given."""
    link, on = integer(args["link"]), bool(integer(args.get("test", 1)))
    procedures.tx_test(host, link, on)
    discarded = host.read(procedures.tx_discarded(link))
    host.note("output link %d test mode %s, %d frames discarded so far" % (link, "taken" if on else "left", discarded))
    if "discarded" in args:
        check(host, discarded == integer(args["discarded"]), "output link %d discarded %d frames, expected %s"
              % (link, discarded, args["discarded"]))


def tx_clock_trim(host, args, rest):
    link, trim = integer(args["link"]), integer(args["trim"])
    procedures.apply_tx_clock_trim(host, link, trim)
    value = host.read(procedures.TX_CLOCK_TRIM)
    check(host, procedures.signed8(value >> 8 * link) == trim and value >> (16 + link) & 1,
          "TX_CLOCK_TRIM reads %08x after a trim of %d on output link %d" % (value, trim, link))
    host.note("output link %d clock trim %d applied" % (link, trim))


def prbs_check(host, args, rest):
    """Count planted bit errors in test mode exactly, and see stuck lanes report no pattern.

    The counters are cleared before errors_from and read after errors_to. Every lane that is not
    stuck must be locked and count exactly its planted errors. Only the lanes listed in dropped may
    have dropped their lock and locked again: four errors in a row are all counted, and they drop
    the lock when they fall in one window.
    """
    link = integer(args["link"])
    planted = lane_counts(args.get("errors", ""))
    stuck = set(integers(args.get("stuck", "")))
    dropped = set(integers(args.get("dropped", "")))
    errors_from, errors_to = integer(args["errors_from"]), integer(args["errors_to"])

    procedures.rx_test(host, link, True)
    host.wait_ns(CLEAR_LEAD_NS)
    procedures.snapshot(host, link, True)
    procedures.snapshot(host, link, False)
    lanes, bits = procedures.read_snapshot(host, link)
    check(host, host.now_ns < errors_from, "the counters were cleared at %d ns, after the planted errors began"
          % host.now_ns)
    for lane, count in enumerate(lanes):
        if lane in stuck:
            continue
        check(host, count.locked and count.errors == 0, "lane %d before the planted errors: %s" % (lane, count))

    procedures.wait_until(host, errors_to + CLEAR_LEAD_NS)
    procedures.snapshot(host, link, False)
    lanes, bits = procedures.read_snapshot(host, link)
    host.note("input link %d: %d bits a lane observed" % (link, bits))
    for lane, count in enumerate(lanes):
        if lane in stuck:
            check(host, count.no_pattern and not count.locked and count.errors == 0,
                  "lane %d is stuck and reads %s, not no pattern" % (lane, count))
        else:
            expected = planted.get(lane, 0)
            check(host, count.errors == expected and count.locked and (lane in dropped or not count.dropped)
                  and not count.no_pattern, "lane %d reads %s, expected %d errors and locked" % (lane, count, expected))
        host.note("lane %d: %s" % (lane, count))
    if not integer(args.get("keep", 0)):
        procedures.rx_test(host, link, False)


def code_errors(host, args, rest):
    """Count code errors in normal operation on the right lanes of one or both input links.

    A lane counts each invalid code group of a burst, and may count one disparity error more for
    each burst (extra), because the receiver takes its running disparity from the invalid group
    and the sender keeps its own.
    """
    links = integers(args.get("links", "0"))
    planted = lane_counts(args.get("errors", ""))
    extra = lane_counts(args.get("extra", ""))
    errors_from, errors_to = integer(args["errors_from"]), integer(args["errors_to"])
    for link in links:
        procedures.snapshot(host, link, True)
    check(host, host.now_ns < errors_from, "the counters were cleared at %d ns, after the code errors began"
          % host.now_ns)

    procedures.wait_until(host, errors_to + CLEAR_LEAD_NS)
    for link in links:
        procedures.snapshot(host, link, False)
        lanes, bits = procedures.read_snapshot(host, link)
        for lane, count in enumerate(lanes):
            expected = planted.get((link, lane), 0)
            check(host, expected <= count.errors <= expected + extra.get((link, lane), 0),
                  "input link %d lane %d counts %d code errors, expected %d%s" % (
                      link, lane, count.errors, expected,
                      " to %d" % (expected + extra[link, lane]) if extra.get((link, lane)) else ""))
            if count.errors or expected:
                host.note("input link %d lane %d: %d code errors" % (link, lane, count.errors))


def loopback(host, args, rest):
    """Check the loopback of output link 0 into input link 1: four lanes locked error-free, four without a pattern."""
    dwell = integer(args.get("dwell", procedures.DWELL_BITS))
    procedures.tx_test(host, 0, True)
    procedures.rx_test(host, 1, True)
    host.wait_ns(CLEAR_LEAD_NS)
    lanes, bits = procedures.measure(host, 1, dwell)
    for lane, count in enumerate(lanes):
        if lane < 4:
            check(host, count.clean and not count.no_pattern, "looped lane %d reads %s" % (lane, count))
        else:
            check(host, count.no_pattern and not count.locked, "open lane %d reads %s, not no pattern" % (lane, count))
        host.note("lane %d: %s" % (lane, count))
    check(host, bits >= dwell, "%d bits observed in a dwell of %d" % (bits, dwell))
    procedures.rx_test(host, 1, False)
    procedures.tx_test(host, 0, False)


def registers(host, args, rest):
    """Run register operations in order.

    w:ADDR:DATA writes, r:ADDR:VALUE[:MASK] reads and checks, p:ADDR:VALUE[:MASK[:TIMEOUT_US]] polls
    until the value comes, x:ADDR reads without a check and d:NS waits.
    """
    for op in rest:
        fields = op.split(":")
        kind, values = fields[0], [integer(item) for item in fields[1:]]
        if kind == "w":
            host.write(values[0], values[1])
        elif kind == "r":
            mask = values[2] if len(values) > 2 else 0xFFFF_FFFF
            value = host.read(values[0])
            check(host, value & mask == values[1] & mask, "%03x reads %08x, expected %08x in %08x"
                  % (values[0], value, values[1], mask))
        elif kind == "p":
            mask = values[2] if len(values) > 2 else 0xFFFF_FFFF
            timeout = values[3] * 1000 if len(values) > 3 else procedures.RX_TIMEOUT_NS
            procedures.poll(host, values[0], values[1] & mask, mask, timeout, "poll of %03x" % values[0], 1_000)
        elif kind == "x":
            host.note("%03x reads %08x" % (values[0], host.read(values[0])))
        elif kind == "d":
            host.wait_ns(values[0])
        else:
            raise HostError("unknown register operation %s" % op)


SCRIPTS = {
    "eye_scan": eye_scan,
    "trims": trims,
    "rx_test": rx_test,
    "tx_test": tx_test,
    "tx_clock_trim": tx_clock_trim,
    "prbs_check": prbs_check,
    "code_errors": code_errors,
    "loopback": loopback,
    "registers": registers,
}


def run(host, name, tokens):
    """Run one script and check that it ends by its deadline. Returns the number of failures reported."""
    failures = []
    report = host.fail

    def fail(text):
        failures.append(text)
        report(text)

    host.fail = fail
    try:
        args, rest = parse(tokens)
        if name not in SCRIPTS:
            raise HostError("unknown host script %s" % name)
        host.wait_ns(0)
        start = host.now_ns
        SCRIPTS[name](host, args, rest)
        if "deadline" in args:
            check(host, host.now_ns <= integer(args["deadline"]), "%s ended at %d ns, after its deadline of %s ns"
                  % (name, host.now_ns, args["deadline"]))
        host.note("%s done in %.1f us" % (name, (host.now_ns - start) / 1000))
    except HostError as error:
        if not failures:
            fail("%s: %s" % (name, error))
    except (KeyError, ValueError, IndexError) as error:
        fail("%s: bad arguments or answer (%s: %s)" % (name, type(error).__name__, error))
    finally:
        host.fail = report
    return len(failures)


class PipeHost(procedures.Host):
    """The testbench's end of the host pipes: every command is answered with the board time."""

    def __init__(self, commands, answers, log=None):
        self.commands = commands
        self.answers = answers
        self.log = log

    def send(self, line):
        self.commands.write(line + "\n")
        self.commands.flush()
        if self.log:
            self.log.write("> " + line + "\n")

    def answer(self, expected):
        line = self.answers.readline()
        if self.log:
            self.log.write("< " + line)
        if not line:
            raise EOFError("the answer pipe closed")
        words = line.split()
        if not words or words[0] != expected:
            raise EOFError("unexpected answer %r" % line.strip())
        self.now_ns = int(float(words[-1]))
        return words

    def write(self, address, data):
        self.send("write %x %x" % (address, data & 0xFFFF_FFFF))
        self.answer("ok")

    def read(self, address):
        self.send("read %x" % address)
        return int(self.answer("value")[1], 16)

    def wait_ns(self, ns):
        self.send("wait %d" % max(0, int(ns)))
        self.answer("ok")

    def note(self, text):
        self.send("note " + text)
        self.answer("ok")

    def fail(self, text):
        self.send("fail " + text)
        self.answer("ok")


def serve(command_path, answer_path, log=None):
    # Open both pipes read-write, so neither open waits for the testbench and its open order does not matter
    commands = os.fdopen(os.open(command_path, os.O_RDWR), "w")
    answers = os.fdopen(os.open(answer_path, os.O_RDWR), "r")
    host = PipeHost(commands, answers, log)
    failures, scripts = 0, 0
    while True:
        # Check now and then that the simulator still runs, because the pipes never report its end
        ready, _, _ = select.select([answers], [], [], 5.0)
        if not ready:
            if os.getppid() == 1:
                print("host runner: the simulator is gone", file=sys.stderr)
                return 1
            continue
        line = answers.readline()
        if log:
            log.write("< " + line)
        if not line:
            return 1
        words = line.split()
        if words == ["end"]:
            print("host runner: %d scripts, %d failures reported" % (scripts, failures))
            return 0
        if len(words) < 2 or words[0] != "start":
            print("host runner: unexpected line %r" % line.strip(), file=sys.stderr)
            return 1
        scripts += 1
        print("host runner: %s %s" % (words[1], " ".join(words[2:])))
        sys.stdout.flush()
        failures += run(host, words[1], words[2:])
        host.send("done")


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if len(argv) != 3:
        print("usage: python3 -m fallow_model.host_runner CMD_FIFO ANSWER_FIFO CASE_DIR", file=sys.stderr)
        return 2
    # Keep a transcript of the pipes beside the case
    try:
        with open(os.path.join(argv[2], "host_runner.log"), "w", buffering=1) as log:
            return serve(argv[0], argv[1], log)
    except (EOFError, OSError) as error:
        print("host runner: %s" % error, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
