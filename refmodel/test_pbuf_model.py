"""Tests of the reference model and the trace checker."""

import subprocess
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from pbuf_model import ModelError, Slice, replay  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
CHECKER = ROOT / "refmodel" / "check_trace.py"


def beat(number):
    return f"{0x1000 + number:032x}"


def sample_trace():
    """Reset, two packets into queue 4, three dequeues, a foreign poll, counters."""
    lines = ["TRACE 0 R 0 1", "TRACE 12 R 1 1"]
    lines += [f"TRACE {20 + k} C 0" for k in range(8)]
    lines += [f"TRACE {30 + k} W 0 4 {int(k == 5)} {beat(k)}" for k in range(6)]
    lines += ["TRACE 36 W 1 4 1 " + beat(6)]
    lines += ["TRACE 60 D 0 4"]
    lines += [f"TRACE {70 + k} B 0 0 {beat(k)}" for k in range(4)]
    lines += ["TRACE 61 D 0 4"]
    lines += ["TRACE 74 B 0 0 " + beat(4), "TRACE 75 B 0 1 " + beat(5)]
    lines += [f"TRACE {80 + k} C 0" for k in range(6)]
    lines += ["TRACE 90 D 0 4", "TRACE 100 B 0 1 " + beat(6)]
    lines += ["TRACE 101 D 0 9", "TRACE 108 E 0"]
    lines += ["TRACE 200 Q 1"]
    lines += ["TRACE 210 A 0 010 00000000 00000002 0",
              "TRACE 220 A 0 014 00000000 00000001 0",
              "TRACE 230 A 0 011 00000000 00000003 0",
              "TRACE 240 A 0 013 00000000 00000001 0",
              "TRACE 250 A 0 012 00000000 00000000 0",
              "TRACE 260 A 1 104 00000005 00000000 0",
              "TRACE 270 A 0 104 00000000 00000005 0",
              "TRACE 280 A 1 000 00000001 00000000 1",
              "TRACE 290 A 0 006 00000000 00000000 1"]
    return lines


def replace(lines, old, new):
    return [line.replace(old, new) if old in line else line for line in lines]


class ModelTest(unittest.TestCase):

    def test_sample_passes(self):
        model = replay(sample_trace())
        self.assertEqual(model.read[0], 3)
        self.assertEqual(model.empties[0], 1)

    def test_wrong_data(self):
        lines = replace(sample_trace(), "TRACE 72 B 0 0 " + beat(2), "TRACE 72 B 0 0 " + beat(9))
        with self.assertRaisesRegex(ModelError, "expected"):
            replay(lines)

    def test_interleaved_packets(self):
        lines = sample_trace()
        lines[lines.index("TRACE 90 D 0 4")] = "TRACE 58 D 0 4"
        lines.remove("TRACE 100 B 0 1 " + beat(6))
        lines.insert(lines.index("TRACE 70 B 0 0 " + beat(0)), "TRACE 69 B 0 1 " + beat(6))
        with self.assertRaises(ModelError):
            replay(lines)

    def test_missing_eop(self):
        lines = replace(sample_trace(), "TRACE 75 B 0 1", "TRACE 75 B 0 0")
        with self.assertRaisesRegex(ModelError, "eop"):
            replay(lines)

    def test_data_for_foreign_queue(self):
        lines = replace(sample_trace(), "TRACE 108 E 0", "TRACE 108 B 0 1 " + beat(6))
        with self.assertRaises(ModelError):
            replay(lines)

    def test_request_without_credit(self):
        lines = [line for line in sample_trace() if not line.startswith("TRACE 8") or " C " not in line]
        with self.assertRaisesRegex(ModelError, "credits"):
            replay(lines)

    def test_beat_accepted_in_reset(self):
        lines = sample_trace()[:2]
        lines.insert(1, "TRACE 5 W 0 4 1 " + beat(0))
        with self.assertRaisesRegex(ModelError, "reset"):
            replay(lines)

    def test_transfers_lost_to_reset(self):
        lines = sample_trace()
        fall = ["TRACE 300 R 0 1", "TRACE 302 W 2 8 0 " + beat(20), "TRACE 302 D 1 5", "TRACE 303 E 0"]
        model = replay(lines + fall)
        self.assertTrue(model.in_reset)
        for late in ("TRACE 303 W 2 8 0 " + beat(20), "TRACE 303 D 1 5", "TRACE 304 B 0 0 " + beat(1)):
            with self.assertRaisesRegex(ModelError, "reset"):
                replay(lines + ["TRACE 300 R 0 1", late])

    def test_queue_outside_slice(self):
        lines = sample_trace()
        lines[lines.index("TRACE 101 D 0 9")] = "TRACE 101 D 0 16"
        model = replay(lines)
        self.assertEqual(model.empties[0], 1)
        lines = replace(sample_trace(), "TRACE 108 E 0", "TRACE 108 B 0 1 " + beat(6))
        lines[lines.index("TRACE 101 D 0 9")] = "TRACE 101 D 0 16"
        with self.assertRaises(ModelError):
            replay(lines)

    def test_packet_to_queue_outside_slice(self):
        model = Slice()
        model.write_beat(1, 3, 16, False, 1)
        model.write_beat(2, 3, 16, True, 2)
        self.assertEqual(model.dropped[3], 1)

    def test_registers_outside_slice(self):
        model = Slice()
        for addr in (0x10F, 0x20F):
            model.register(1, False, addr, 0, 1024 if addr < 0x200 else 0, False)
        for addr in (0x110, 0x13F, 0x210, 0x23F):
            model.register(2, False, addr, 0, 0, True)
            model.register(3, True, addr, 5, 0, True)
            with self.assertRaises(ModelError):
                model.register(4, False, addr, 0, 0, False)

    def test_access_finished_before_reset(self):
        model = Slice()
        model.register(1, True, 0x109, 0x33, 0, False)
        model.core_reset(10, True)
        model.register(12, False, 0x109, 0, 0x33, False)
        with self.assertRaises(ModelError):
            model.register(13, False, 0x109, 0, 1024, False)
        model.register(14, True, 0x109, 0x155, 0, False)
        model.core_reset(40, False)
        model.register(50, False, 0x109, 0, 1024, False)

    def test_counter_mismatch(self):
        lines = replace(sample_trace(), "A 0 011 00000000 00000003", "A 0 011 00000000 00000004")
        with self.assertRaisesRegex(ModelError, "CELLS_READ0"):
            replay(lines)

    def test_lost_packet_below_threshold(self):
        lines = [line for line in sample_trace() if not line.startswith("TRACE 100 ")]
        lines = replace(lines, "TRACE 90 D 0 4", "TRACE 90 D 0 8")
        lines = [line for line in lines if " A " not in line]
        lines.insert(lines.index("TRACE 101 D 0 9"), "TRACE 100 E 0")
        with self.assertRaisesRegex(ModelError, "never returned"):
            replay(lines)

    def test_register_rules(self):
        model = Slice()
        model.register(1, True, 0x001, 20, 0, False)
        model.register(2, False, 0x001, 0, 16, False)
        model.register(3, True, 0x001, 40, 0, False)
        model.register(4, False, 0x001, 0, 8, False)
        with self.assertRaises(ModelError):
            model.register(3, True, 0x005, 1, 0, False)
        with self.assertRaises(ModelError):
            model.register(4, False, 0x120, 0, 0, False)
        model.register_abandoned(5, True, 0x100, 7)
        model.register(6, False, 0x100, 0, 1024, False)

    def test_abandoned_write_either_value(self):
        for value in (1024, 7):
            model = Slice()
            model.register_abandoned(5, True, 0x100, 7)
            model.register(6, False, 0x100, 0, value, False)


class CheckerTest(unittest.TestCase):

    def run_checker(self, path):
        return subprocess.run([sys.executable, str(CHECKER), str(path)], capture_output=True, text=True)

    def test_good_case_passes(self):
        result = self.run_checker(CASES / "trace_good.log")
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_corrupted_case_fails(self):
        result = self.run_checker(CASES / "trace_corrupt.log")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("MISMATCH", result.stdout)

    def test_cases_differ_in_one_beat(self):
        good = (CASES / "trace_good.log").read_text().splitlines()
        bad = (CASES / "trace_corrupt.log").read_text().splitlines()
        changed = [pair for pair in zip(good, bad) if pair[0] != pair[1]]
        self.assertEqual(len(good), len(bad))
        self.assertEqual(len(changed), 1)
        self.assertIn(" B ", changed[0][0])


if __name__ == "__main__":
    unittest.main()
