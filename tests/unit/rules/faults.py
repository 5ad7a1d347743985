#!/usr/bin/env python3
"""Planted faults for the rule engine testbench"""

import shutil
import sys
from pathlib import Path

FAULTS = [
    ("highest_rule_wins", "priority", "rtl/central/rule_engine.sv",
     "for (int i = 7; i >= 0; i--)", "for (int i = 0; i < 8; i++)"),
    ("offset_not_modular", "wrap_range", "rtl/central/rule_engine.sv",
     "assign seq_bit          = seq_offset <= seq_span;",
     "assign seq_bit          = seq_offset <= seq_span && seq_pointer[11:0] >= load_seq_low;"),
    ("rewrite_keeps_enable", "rewrite", "rtl/central/rule_engine.sv",
     "assign enable_effective = enable_active & ~busy_mask;",
     "assign enable_effective = enable_active;"),
    ("commit_mid_unit", "commit", "rtl/central/rule_engine.sv",
     "if (commit_pending && !unit_open2) begin", "if (commit_pending) begin"),
    ("merge_bad_crc", "hold_order", "rtl/central/hold_queue.sv",
     "assign new_good_ack = push_ack && !push_crc_bad && !push_code_error;",
     "assign new_good_ack = push_ack;"),
    ("no_long_duplicate", "admission", "rtl/central/rule_engine.sv",
     "assign dup_long_ok      = insert_backlog == '0 &&",
     "assign dup_long_ok      = 1'b0 && insert_backlog == '0 &&"),
    ("insertions_not_counted", "admission", "rtl/central/rule_engine.sv",
     "if (insert_added != '0)", "if (1'b0)"),
    ("aborted_duplicated", "action_duplicate", "rtl/central/rule_engine.sv",
     "assign dup_admit        = dup_decide && !abort7 &&",
     "assign dup_admit        = dup_decide &&"),
    ("release_while_static", "hold_order", "rtl/central/rule_engine.sv",
     "head_ready && !tx_static &&", "head_ready &&"),
    ("period_not_reloaded", "qualifier", "rtl/central/rule_slot.sv",
     "assign count_select = (load && load_phase == 2'd2) || fire_now;",
     "assign count_select = (load && load_phase == 2'd2);"),
    ("ready_in_reset", "reset", "rtl/central/rule_engine.sv",
     "assign in_ready = in_room && !rst && gap_hold == '0;",
     "assign in_ready = in_room && gap_hold == '0;"),
    ("request_taken_twice", "action_drop", "rtl/central/rule_engine.sv",
     "if (reg_valid && reg_sel && !reg_answer && !read_staged) begin",
     "if (reg_valid && reg_sel) begin"),
    ("length_bound_exclusive", "value_length", "rtl/central/rule_engine.sv",
     "field <= load_length_high", "field < load_length_high"),
    ("transmit_in_beats", "admission_symbols", "rtl/central/rule_engine.sv",
     "backlog_transmit <= {4'd0, txq_level} + {3'd0, txq_extra};",
     "backlog_transmit <= {4'd0, txq_level};"),
    ("admission_not_held", "admission_symbols", "rtl/central/rule_engine.sv",
     "admit_recent <= admit_shadow != '0 || admit_new;", "admit_recent <= 1'b0;"),
    ("enable_before_range", "seq_race", "rtl/central/rule_engine.sv",
     "if (match_finished && seq_pointer[12]) begin",
     "if (match_finished && seq_pointer_next[12]) begin"),
    ("range_write_ignores_lookup", "seq_race", "rtl/central/rule_engine.sv",
     "assign seq_meets        = next_lookup && next_seq == seq_pointer_next[11:0];",
     "assign seq_meets        = 1'b0;"),
    ("range_high_exclusive", "seq_limits", "rtl/central/rule_engine.sv",
     "assign seq_bit          = seq_offset <= seq_span;",
     "assign seq_bit          = seq_offset < seq_span;"),
    ("skip_sum_wraps", "qualifier_limits", "rtl/central/rule_engine.sv",
     "2'd1:    stage_value = {2'd0, load_qual[11:0]} + period_value - 14'd2;",
     "2'd1:    stage_value = {2'd0, 12'(load_qual[11:0] + period_value[11:0])} - 14'd2;"),
    ("unlimited_at_4094", "qualifier_limits", "rtl/central/rule_engine.sv",
     "load_unlimited <= load_qual[31:20] == 12'hFFF;",
     "load_unlimited <= load_qual[31:20] >= 12'hFFE;"),
    ("limit_kept_on_load", "reload_counting", "rtl/central/rule_slot.sv",
     "assign limit_select = load && load_phase == 2'd1;",
     "assign limit_select = load && load_phase == 2'd1 && limit[12];"),
    ("enable_a_cycle_late", "seq_race", "rtl/central/rule_engine.sv",
     "assign enable_effective = enable_active & ~busy_mask;",
     "logic [RULES-1:0] busy_echo;\n  always_ff @(posedge clk) busy_echo <= busy_mask;\n"
     "  assign enable_effective = enable_active & ~busy_mask & ~busy_echo;"),
    ("no_load_gap", "load_bound", "rtl/central/rule_engine.sv",
     "assign gap_start       = (match_waits", "assign gap_start       = 1'b0 && (match_waits"),
    ("long_booking_unsettled", "admission", "rtl/central/rule_engine.sv",
     "if (dup_admit || copy_out || release_go || gap_start)", "if (copy_out || release_go || gap_start)"),
]


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "list":
        for name, test, *_ in FAULTS:
            print(name, test)
        return 0
    if len(sys.argv) != 5 or sys.argv[1] != "plant":
        print("usage: faults.py list | plant NAME SOURCE_ROOT DEST_ROOT", file=sys.stderr)
        return 2
    name, source, dest = sys.argv[2], Path(sys.argv[3]), Path(sys.argv[4])
    entry = [f for f in FAULTS if f[0] == name]
    if not entry:
        print(f"unknown fault {name}", file=sys.stderr)
        return 2
    _, _, path, old, new = entry[0]
    if (dest / "rtl").exists():
        shutil.rmtree(dest / "rtl")
    shutil.copytree(source / "rtl", dest / "rtl")
    text = (dest / path).read_text()
    if text.count(old) != 1:
        print(f"fault {name}: text found {text.count(old)} times in {path}", file=sys.stderr)
        return 1
    (dest / path).write_text(text.replace(old, new))
    return 0


if __name__ == "__main__":
    sys.exit(main())
