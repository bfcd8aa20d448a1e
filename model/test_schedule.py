#!/usr/bin/env python3
# ============================================================================
# test_schedule.py : schedule checker on good and broken tables
# ============================================================================

import subprocess
import sys
import unittest
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import schedule  # noqa: E402

ROOT = schedule.ROOT
BUILD = ROOT / "build" / "schedule"


def edited(table, changes):
    """Copy of a table with slots replaced, or removed where the new slot is None."""
    slots = dict(table.slots)
    for t, slot in changes.items():
        if slot is None:
            slots.pop(t, None)
        else:
            slots[t] = slot
    return replace(table, slots=slots)


def forward_slot(table, size8, leaf, ttype, row_pass, index):
    for t, slot in table.slots.items():
        tag = slot.fwd_tag
        if slot.fwd_valid and (tag.size8, tag.leaf, tag.ttype, tag.row_pass, tag.index) == \
                (size8, leaf, ttype, row_pass, index):
            return t
    raise LookupError("forward issue not in the table")


def inverse_slot(table, size8, leaf, ttype, index):
    for t, slot in table.slots.items():
        tag = slot.inv_tag
        if slot.inv_valid and (tag.size8, tag.leaf, tag.ttype, tag.index) == (size8, leaf, ttype, index):
            return t
    raise LookupError("inverse issue not in the table")


def without_forward(slot):
    return replace(slot, fwd_valid=0, fwd_tag=schedule.Tag(), fwd_read_bank=0)


def without_inverse(slot):
    return replace(slot, inv_valid=0, inv_tag=schedule.Tag())


def pack(slot):
    """slot_t as the simulator prints it, first field in the top bits."""
    def tag_bits(tag):
        fields = ((tag.size8, 1), (tag.leaf, 2), (tag.ttype, 3), (tag.row_pass, 1),
                  (tag.index, 3), (tag.part, 2), (tag.bank, 3), (tag.last, 1))
        value = 0
        for field, width in fields:
            value = (value << width) | field
        return value

    fields = ((slot.pred_start, 1), (slot.pred_size8, 1), (slot.pred_leaf, 2), (slot.fwd_valid, 1),
              (tag_bits(slot.fwd_tag), 16), (slot.fwd_read_bank, 2), (slot.inv_valid, 1),
              (tag_bits(slot.inv_tag), 16))
    value = 0
    for field, width in fields:
        value = (value << width) | field
    return value


class ScheduleTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.config = schedule.Config(schedule.read_parameters(schedule.PACKAGE))
        cls.table = schedule.build_table(cls.config)
        cls.text = schedule.render(cls.config, cls.table)
        BUILD.mkdir(parents=True, exist_ok=True)

    def violations(self, table, config=None):
        errors, _ = schedule.check_table(config or self.config, table)
        return errors

    def assertViolation(self, table, phrase, config=None):
        errors = self.violations(table, config)
        self.assertTrue(any(phrase in error for error in errors),
                        f"no violation with '{phrase}' among {errors[:5]}")

    # Good table

    def test_generated_table_passes(self):
        self.assertEqual(self.violations(self.table), [])

    def test_package_text_reads_back(self):
        parsed = schedule.parse(self.text)
        self.assertEqual(parsed, self.table)
        self.assertEqual(self.violations(parsed), [])

    def test_turnaround_within_bound(self):
        self.assertLessEqual(self.table.leaf_turnaround, self.config.turnaround_limit)
        turnarounds = [ready - start for start, ready in zip(self.table.leaf_start, self.table.leaf_ready)]
        self.assertEqual(max(turnarounds), self.table.leaf_turnaround)

    # Broken tables

    def test_two_forward_issues_overlap(self):
        first = forward_slot(self.table, 1, 0, 0, 0, 0)
        second = forward_slot(self.table, 1, 0, 0, 0, 1)
        target = self.table.slots.get(first + 1, schedule.Slot())
        self.assertFalse(target.fwd_valid)
        moved = self.table.slots[second]
        broken = edited(self.table, {
            first + 1: replace(target, fwd_valid=1, fwd_tag=moved.fwd_tag, fwd_read_bank=moved.fwd_read_bank),
            second: without_forward(moved)})
        self.assertViolation(broken, "forward engine input busy")

    def test_column_issue_on_automatic_row_issue(self):
        row = forward_slot(self.table, 0, 1, 1, 1, 0)
        automatic = row + self.config.inverse_row_delay(0)
        column = inverse_slot(self.table, 0, 1, 0, 3)
        target = self.table.slots.get(automatic, schedule.Slot())
        self.assertFalse(target.inv_valid)
        broken = edited(self.table, {
            automatic: replace(target, inv_valid=1, inv_tag=self.table.slots[column].inv_tag),
            column: without_inverse(self.table.slots[column]),
        })
        self.assertViolation(broken, "inverse row and column issue in one slot")

    def test_forward_bank_overwritten_early(self):
        changes = {}
        for index in range(4):
            t = forward_slot(self.table, 0, 2, 1, 0, index)
            slot = self.table.slots[t]
            changes[t] = replace(slot, fwd_tag=replace(slot.fwd_tag, bank=0))
            t = forward_slot(self.table, 0, 2, 1, 1, index)
            changes[t] = replace(self.table.slots[t], fwd_read_bank=0)
        self.assertViolation(edited(self.table, changes), "overwritten")

    def test_inverse_bank_overwritten_early(self):
        changes = {}
        for index in range(4):
            t = forward_slot(self.table, 0, 3, 1, 1, index)
            slot = self.table.slots[t]
            changes[t] = replace(slot, fwd_tag=replace(slot.fwd_tag, bank=0))
            t = inverse_slot(self.table, 0, 3, 1, index)
            slot = self.table.slots[t]
            changes[t] = replace(slot, inv_tag=replace(slot.inv_tag, bank=0))
        self.assertViolation(edited(self.table, changes), "overwritten")

    def test_block_candidates_share_forward_bank(self):
        changes = {}
        for index in range(8):
            t = forward_slot(self.table, 1, 0, 1, 0, index)
            slot = self.table.slots[t]
            changes[t] = replace(slot, fwd_tag=replace(slot.fwd_tag, bank=2))
            t = forward_slot(self.table, 1, 0, 1, 1, index)
            changes[t] = replace(self.table.slots[t], fwd_read_bank=2)
        self.assertViolation(edited(self.table, changes), "overwritten")

    def test_block_candidates_share_inverse_bank(self):
        changes = {}
        for index in range(8):
            t = forward_slot(self.table, 1, 0, 1, 1, index)
            slot = self.table.slots[t]
            changes[t] = replace(slot, fwd_tag=replace(slot.fwd_tag, bank=3))
            t = inverse_slot(self.table, 1, 0, 1, index)
            slot = self.table.slots[t]
            changes[t] = replace(slot, inv_tag=replace(slot.inv_tag, bank=3))
        self.assertViolation(edited(self.table, changes), "overwritten")

    def test_bank_of_other_size(self):
        t = forward_slot(self.table, 1, 0, 0, 0, 0)
        slot = self.table.slots[t]
        self.assertViolation(edited(self.table, {t: replace(slot, fwd_tag=replace(slot.fwd_tag, bank=1))}),
                             "forward bank 1 not allowed for size8=1")
        t = inverse_slot(self.table, 0, 1, 2, 0)
        slot = self.table.slots[t]
        self.assertViolation(edited(self.table, {t: replace(slot, inv_tag=replace(slot.inv_tag, bank=3))}),
                             "inverse bank 3 not allowed for size8=0")

    def test_leaf_predicted_too_soon(self):
        start = self.table.leaf_start[1]
        early = self.table.leaf_ready[0] - 3
        moved = replace(self.table.slots.get(early, schedule.Slot()), pred_start=1, pred_size8=0, pred_leaf=1)
        broken = edited(self.table, {early: moved,
                                     start: replace(self.table.slots[start], pred_start=0, pred_leaf=0)})
        self.assertViolation(broken, "predicted before leaf 0's winner is ready")
        self.assertViolation(broken, "replaced before its reconstruction")

    def test_residual_used_before_valid(self):
        first = min(t for t, slot in self.table.slots.items() if slot.fwd_valid)
        broken = edited(self.table, {first - 1: self.table.slots[first],
                                     first: without_forward(self.table.slots[first])})
        self.assertViolation(broken, "not valid at column issue")

    def test_row_pass_before_columns_written(self):
        column = forward_slot(self.table, 0, 0, 5, 0, 3)
        row = forward_slot(self.table, 0, 0, 5, 1, 0)
        column_slot = self.table.slots[column]
        row_slot = self.table.slots[row]
        broken = edited(self.table, {
            column: replace(column_slot, fwd_tag=row_slot.fwd_tag, fwd_read_bank=row_slot.fwd_read_bank),
            row: replace(row_slot, fwd_tag=column_slot.fwd_tag, fwd_read_bank=0),
        })
        self.assertViolation(broken, "read before all writes")

    def test_candidates_interleave(self):
        last = inverse_slot(self.table, 0, 2, 2, 3)
        first = inverse_slot(self.table, 0, 2, 3, 0)
        broken = edited(self.table, {
            last: replace(self.table.slots[last], inv_tag=self.table.slots[first].inv_tag),
            first: replace(self.table.slots[first], inv_tag=self.table.slots[last].inv_tag),
        })
        self.assertViolation(broken, "interleaves")

    def test_reconstruction_buffers_run_out(self):
        values = dict(self.config.values, COST_DEPTH=self.config.cost + 16)
        self.assertViolation(self.table, "no free reconstruction buffer", schedule.Config(values))

    def test_deeper_engine_breaks_table(self):
        values = dict(self.config.values, FWD_DEPTH8=self.config.values["FWD_DEPTH8"] + 1)
        errors = self.violations(self.table, schedule.Config(values))
        self.assertTrue(any("collide" in error or "read before all writes" in error for error in errors),
                        f"no collision or early read among {errors[:5]}")

    def test_missing_vector(self):
        t = forward_slot(self.table, 0, 2, 4, 1, 3)
        broken = edited(self.table, {t: without_forward(self.table.slots[t])})
        self.assertViolation(broken, "has 3 vectors")

    def test_wrong_figures(self):
        table = self.table
        self.assertViolation(replace(table, decision_slot=table.decision_slot - 1), "decision in slot")
        self.assertViolation(replace(table, leaf_turnaround=table.leaf_turnaround - 1), "leaf turnaround")
        self.assertViolation(replace(table, rate_queue=table.rate_queue + 1), "rate queue depth")

    # Parameters and command

    def test_missing_depth_fails(self):
        text = schedule.PACKAGE.read_text().replace("COST_DEPTH", "COST_LATENCY")
        package = BUILD / "txs_pkg_no_cost.sv"
        package.write_text(text)
        with self.assertRaises(schedule.ScheduleError):
            schedule.read_parameters(package)

    def test_check_mode(self):
        output = BUILD / "txs_schedule_pkg_check.sv"
        command = [sys.executable, str(ROOT / "model" / "schedule.py"), "--check", "--output", str(output)]
        output.write_text(self.text)
        self.assertEqual(subprocess.run(command, capture_output=True).returncode, 0)
        output.write_text(self.text.replace("DECISION_SLOT    = ", "DECISION_SLOT    = 1"))
        stale = subprocess.run(command, capture_output=True, text=True)
        self.assertEqual(stale.returncode, 1)
        self.assertIn("is not what the generator writes", stale.stderr)

    def test_turnaround_bound_fails(self):
        package = BUILD / "txs_pkg_lanes8.sv"
        package.write_text(schedule.PACKAGE.read_text().replace("LANES = 4;", "LANES = 8;"))
        command = [sys.executable, str(ROOT / "model" / "schedule.py"), "--package", str(package),
                   "--output", str(BUILD / "txs_schedule_pkg_lanes8.sv")]
        result = subprocess.run(command, capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("exceeds 52", result.stderr)

    # Tools

    def test_committed_package_is_current(self):
        self.assertEqual(schedule.OUTPUT.read_text(), self.text)

    def test_yosys_reads_package(self):
        command = ["yosys", "-q", "-p", f"read_slang -j 1 {schedule.PACKAGE} {schedule.OUTPUT}"]
        result = subprocess.run(command, capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_simulated_table_matches(self):
        bench = BUILD / "schedule_dump.sv"
        bench.write_text(
            "module schedule_dump;\n"
            "  import txs_schedule_pkg::*;\n"
            "  initial begin\n"
            f"    for (int t = 0; t < {1 << self.table.slot_bits}; t++) begin\n"
            "      $display(\"%0d %h\", t, slot_at(SLOT_BITS'(t)));\n"
            "    end\n"
            "    $finish;\n"
            "  end\n"
            "endmodule\n")
        directory = BUILD / "dump"
        command = ["verilator", "--binary", "-j", "1", "--Mdir", str(directory), "--top-module",
                   "schedule_dump", str(schedule.PACKAGE), str(schedule.OUTPUT), str(bench)]
        build = subprocess.run(command, capture_output=True, text=True)
        self.assertEqual(build.returncode, 0, build.stdout[-2000:] + build.stderr[-2000:])
        run = subprocess.run([str(directory / "Vschedule_dump")], capture_output=True, text=True)
        self.assertEqual(run.returncode, 0, run.stderr)

        printed = {}
        for line in run.stdout.splitlines():
            fields = line.split()
            if len(fields) == 2 and fields[0].isdigit():
                printed[int(fields[0])] = int(fields[1], 16)
        self.assertEqual(len(printed), 1 << self.table.slot_bits)
        for t, value in printed.items():
            self.assertEqual(value, pack(self.table.slots.get(t, schedule.Slot())), f"slot {t}")


if __name__ == "__main__":
    unittest.main(verbosity=2)
