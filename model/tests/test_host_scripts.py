"""Host procedures and scripts against the register model, and the pipe protocol"""

import os
import subprocess
import sys
import threading

from fallow_model import board, host, host_runner
from fallow_model.board import FakeBoard, Lane

SKEWS = {(0, 1): Lane(-700), (0, 4): Lane(650), (0, 6): Lane(2600)}
OFFSETS = "offsets=0,-700,0,0,650,0,2600,0"


def run(fake, name, text):
    failures = host_runner.run(fake, name, text.split())
    return failures, fake.failures


def scanning_board(lanes=SKEWS):
    return FakeBoard(lanes=dict(lanes), sender_test=[(0, 0, 10 ** 10), (1, 0, 10 ** 10)])


def test_eye_scan_trims_skewed_lanes_to_their_centres():
    fake = scanning_board()
    count, failures = run(fake, "eye_scan", "link=0 dwell=4096 " + OFFSETS)
    assert count == 0 and failures == []
    assert host.read_rx_trims(fake, 0) == [80, 28, 80, 80, 54, 80, 56, 80]
    assert any("lane 1: fails at trim 0" in note for note in fake.notes)
    assert fake.link_test == 0 and not fake.rx_test_taken(0, fake.now_ns)
    # 128 taps of about 11 us of accesses and 8.2 us of dwell
    assert 2_000_000 < fake.now_ns < 3_000_000


def test_eye_scan_fails_when_the_lanes_differ_from_the_model():
    fake = scanning_board({**SKEWS, (0, 3): Lane(400)})
    count, failures = run(fake, "eye_scan", "link=0 dwell=4096 " + OFFSETS)
    assert count >= 1 and any(text.startswith("lane 3") for text in failures)


def test_eye_scan_without_the_pattern_finds_nothing_and_keeps_the_trims():
    fake = FakeBoard()
    host.write_rx_trims(fake, 0, [3] * 8)
    count, failures = run(fake, "eye_scan", "link=0 dwell=4096")
    assert count > 0
    assert host.read_rx_trims(fake, 0) == [3] * 8


def test_cut_eye_is_not_found_and_keeps_its_trim():
    fake = scanning_board({(0, 5): Lane(-500, 1800)})
    host.write_rx_trims(fake, 0, [0, 0, 0, 0, 0, 4, 0, 0])
    count, failures = run(fake, "eye_scan", "link=0 dwell=1024 eyes=1100,1100,1100,1100,1100,1800,1100,1100 "
                                            "offsets=0,0,0,0,0,-500,0,0")
    assert count == 0, failures
    assert host.read_rx_trims(fake, 0)[5] == 4
    assert any(note.startswith("lane 5: no eye inside the range, trim kept at 4") for note in fake.notes)

    # The same lane with the model's ordinary eye fails the check
    fake = scanning_board({(0, 5): Lane(-500, 1800)})
    count, failures = run(fake, "eye_scan", "link=0 dwell=1024 offsets=0,0,0,0,0,-500,0,0")
    assert count > 0


def test_planted_errors_are_counted_exactly_and_a_stuck_lane_has_no_pattern():
    fake = FakeBoard(sender_test=[(0, 0, 10 ** 9)], bit_errors=[(0, 2, 100_000, 1000, 37), (0, 5, 120_000, 333, 5)],
                     stuck=[(0, 6, 0, 10 ** 9, 0)])
    text = "link=0 errors=2:37,5:5 stuck=6 errors_from=100000 errors_to=174000"
    assert run(fake, "prbs_check", text) == (0, [])
    assert any(note == "lane 2: 37 errors, locked" for note in fake.notes)
    assert any(note == "lane 6: 0 errors, no pattern" for note in fake.notes)

    # A count one off, or a stuck lane taken as good, fails
    fake = FakeBoard(sender_test=[(0, 0, 10 ** 9)], bit_errors=[(0, 2, 100_000, 1000, 37)], stuck=[(0, 6, 0, 10 ** 9, 0)])
    count, failures = run(fake, "prbs_check", "link=0 errors=2:36 errors_from=100000 errors_to=174000")
    assert count == 3 and failures[0].startswith("lane 6 before the planted errors")
    assert failures[1].startswith("lane 2 reads 37 errors") and failures[2].startswith("lane 6 reads 0 errors")


def test_prbs_check_refuses_a_clear_after_the_errors_began():
    fake = FakeBoard(sender_test=[(0, 0, 10 ** 9)], bit_errors=[(0, 2, 1_000, 1000, 3)])
    count, failures = run(fake, "prbs_check", "link=0 errors=2:3 errors_from=1000 errors_to=7000")
    assert count >= 1 and "after the planted errors began" in failures[0]


def test_code_errors_on_the_right_lanes():
    fake = FakeBoard(code_errors=[(0, 5, 200_000, 2), (1, 2, 300_000, 3)])
    text = "links=0,1 errors=0.5:2,1.2:3 errors_from=200000 errors_to=400000"
    assert run(fake, "code_errors", text) == (0, [])
    fake = FakeBoard(code_errors=[(0, 5, 200_000, 3), (1, 2, 300_000, 3)])
    assert run(fake, "code_errors", text + " extra=0.5:1")[0] == 0
    fake = FakeBoard(code_errors=[(0, 5, 200_000, 4), (1, 2, 300_000, 3)])
    assert run(fake, "code_errors", text + " extra=0.5:1")[0] == 1
    fake = FakeBoard(code_errors=[(0, 4, 200_000, 2), (1, 2, 300_000, 3)])
    count, failures = run(fake, "code_errors", text)
    assert count == 2


def test_loopback_locks_four_lanes_and_finds_no_pattern_on_four():
    fake = FakeBoard(loopback=True)
    assert run(fake, "loopback", "dwell=8192") == (0, [])
    fake = FakeBoard()
    count, failures = run(fake, "loopback", "dwell=8192")
    assert count == 4


def test_output_test_mode_waits_for_the_gap_between_slots():
    releases = [40_000 + 85_000 + 1_000_000 * n for n in range(8)]
    fake = FakeBoard(start_ns=1_500_000, slot_releases=releases)
    assert run(fake, "tx_test", "link=0 test=1") == (0, [])
    entered = fake.now_ns
    assert releases[1] + board.SYMBOL13_NS + board.SYMBOL13_FRAME_NS <= entered < releases[2]
    fake.now_ns = 3_500_000
    assert run(fake, "tx_test", "link=0 test=0") == (0, [])
    assert releases[3] + board.SYMBOL13_NS + board.SYMBOL13_FRAME_NS <= fake.now_ns < releases[4]
    assert fake.read(host.tx_discarded(0)) == 2 * 28 and fake.read(host.tx_discarded(1)) == 0


def test_output_test_mode_waits_for_the_later_of_two_overlapping_slots():
    # R0 falls from 222.2 us to 11.1 us after slot 2, so slot 3's first frames leave before slot 2's last
    releases = [222_222 + 1_000_000 * n for n in range(3)] + [11_111 + 1_000_000 * n for n in range(3, 8)]
    fake = FakeBoard(start_ns=3_152_000, slot_releases=releases)
    assert releases[3] < releases[2] + board.SYMBOL13_NS < fake.now_ns
    assert run(fake, "tx_test", "link=0 test=1") == (0, [])
    assert releases[3] + board.SYMBOL13_NS + board.SYMBOL13_FRAME_NS <= fake.now_ns < releases[4]
    fake.now_ns = 4_960_000
    assert run(fake, "tx_test", "link=0 test=0") == (0, [])
    assert releases[4] + board.SYMBOL13_NS + board.SYMBOL13_FRAME_NS <= fake.now_ns < releases[5]
    assert fake.read(host.tx_discarded(0)) == 28


def test_output_clock_trim_needs_test_mode():
    fake = FakeBoard()
    assert run(fake, "tx_clock_trim", "link=1 trim=-8") == (0, [])
    assert fake.read(host.TX_CLOCK_TRIM) == 0xF800 | 3 << 16
    assert fake.link_test == 0


def test_register_operations():
    fake = FakeBoard(registers={0x804: 0x1})
    assert run(fake, "registers", "r:0x800:0xF w:0x808:1 r:0x808:1 r:0x804:0x9:0x1 d:1000 x:0x804") == (0, [])
    count, failures = run(fake, "registers", "r:0x804:0")
    assert count == 1 and failures == ["804 reads 00000001, expected 00000000 in ffffffff"]
    count, failures = run(fake, "registers", "q:1")
    assert count == 1


def test_deadline_and_bad_arguments_fail():
    fake = FakeBoard()
    count, failures = run(fake, "rx_test", "link=0 test=1 deadline=100")
    assert count == 1 and "after its deadline" in failures[0]
    count, _ = run(fake, "trims", "link=0")
    assert count == 1
    count, _ = run(fake, "no_such_script", "")
    assert count == 1


class PipeBoard:
    """The testbench's side of the host pipes, answering from the register model."""

    def __init__(self, directory, fake):
        self.commands = os.path.join(directory, "commands")
        self.answers = os.path.join(directory, "answers")
        os.mkfifo(self.commands)
        os.mkfifo(self.answers)
        self.fake = fake
        self.lines = []

    def serve(self, scripts):
        answers = open(self.answers, "w")
        commands = open(self.commands, "r")
        for script in scripts:
            answers.write("start %s\n" % script)
            answers.flush()
            while True:
                words = commands.readline().split(" ", 1)
                self.lines.append(" ".join(words).strip())
                kind = words[0].strip()
                if kind == "done":
                    break
                if kind == "write":
                    address, data = (int(x, 16) for x in words[1].split())
                    self.fake.write(address, data)
                    answers.write("ok %d\n" % self.fake.now_ns)
                elif kind == "read":
                    answers.write("value %x %d\n" % (self.fake.read(int(words[1], 16)), self.fake.now_ns))
                elif kind == "wait":
                    self.fake.wait_ns(int(words[1]))
                    answers.write("ok %d\n" % self.fake.now_ns)
                else:
                    answers.write("ok %d\n" % self.fake.now_ns)
                answers.flush()
        answers.write("end\n")
        answers.flush()


def test_runner_speaks_the_pipe_protocol(tmp_path):
    fake = scanning_board()
    pipes = PipeBoard(str(tmp_path), fake)
    env = dict(os.environ, PYTHONPATH=os.path.join(os.path.dirname(__file__), ".."))
    runner = subprocess.Popen([sys.executable, "-m", "fallow_model.host_runner", pipes.commands, pipes.answers,
                               str(tmp_path)], env=env, stdout=subprocess.PIPE, text=True)
    server = threading.Thread(target=pipes.serve, args=(["eye_scan link=0 dwell=2048 " + OFFSETS,
                                                         "registers r:0x600:1"],))
    server.start()
    server.join(60)
    output, _ = runner.communicate(timeout=60)
    assert runner.returncode == 0
    assert "2 scripts, 1 failures reported" in output
    assert host.read_rx_trims(fake, 0) == [80, 28, 80, 80, 54, 80, 56, 80]
    assert pipes.lines.count("done") == 2
    assert "fail 600 reads 00000000, expected 00000001 in ffffffff" in pipes.lines
    assert any(line.startswith("note lane 6: trim 56") for line in pipes.lines)
