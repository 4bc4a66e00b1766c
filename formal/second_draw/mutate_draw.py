#!/usr/bin/env python3
"""Mutated copies for the survivors of the second draw"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import mutate  # noqa: E402

TAKE_LINE = "    end else if (step == STEP_TAKE && command_core == COMMAND_READ) begin"
ENABLE_LINE = "      bank_enable[b] = issue & table_access & held & (address_core[10:8] == 3'(b));"
ADVANCE_LINE = "  assign advance = granted | (busy & ~|request_bank);"
REQUEST_LINE = "      request <= handshake & ~ack_seen;"
ACK_RESET_LINE = "    .rst_n    (rst_n),"


def take_read(value):
    return {
        "about": f"smd_table_port.sv:105, 'command_core == COMMAND_READ' stuck at {value}",
        "file": "smd_table_port.sv",
        "edits": [(105, TAKE_LINE, TAKE_LINE.replace("command_core == COMMAND_READ", f"1'b{value}"))],
    }


def lane_advance(text, about):
    return {
        "about": f"smd_lane.sv:111, {about}",
        "file": "smd_lane.sv",
        "edits": [(111, ADVANCE_LINE, f"  assign advance = {text};")],
    }


DRAW = {
    "take_read": take_read(1),
    "take_read_planted": take_read(0),
    "issue_enable": {
        "about": "smd_table_port.sv:118, 'issue & table_access' stuck at 1 in 'issue & table_access & held'",
        "file": "smd_table_port.sv",
        "edits": [(118, ENABLE_LINE, ENABLE_LINE.replace("issue & table_access & held", "1'b1 & held"))],
    },
    "lane_request_free": lane_advance("granted | (busy & 1'b1)", "'~|request_bank' stuck at 1 in advance"),
    "lane_advance_high": lane_advance("1'b1", "advance stuck at 1"),
    "lane_advance_low": lane_advance("1'b0", "advance stuck at 0"),
    "sum_valid_reset": {
        "about": "smd_input.sv:133, the core reset stuck at 1 in the reset of sum_valid",
        "file": "smd_input.sv",
        "edits": [(133, "    if (!rst_n) begin", "    if (!1'b1) begin")],
    },
    "sum_valid_reset_planted": {
        "about": "smd_input.sv:134, sum_valid reset to 1",
        "file": "smd_input.sv",
        "edits": [(134, "      sum_valid <= 1'b0;", "      sum_valid <= 1'b1;")],
    },
    # The synchronizer module has other instances, so its reset is tied at
    # this one instance, which is the same as rst_n stuck at 1 inside it.
    "ack_sync_reset": {
        "about": "smd_sync.sv:16, u_regs.u_ack_sync.rst_n stuck at 1",
        "file": "smd_regs.sv",
        "edits": [(74, ACK_RESET_LINE, "    .rst_n    (1'b1),")],
    },
    "ack_sync_reset_planted": {
        "about": "smd_regs.sv:74, u_regs.u_ack_sync.rst_n stuck at 0",
        "file": "smd_regs.sv",
        "edits": [(74, ACK_RESET_LINE, "    .rst_n    (1'b0),")],
    },
    "request_late": {
        "about": "smd_regs.sv:159, ack_seen stuck at 1 in '~ack_seen'",
        "file": "smd_regs.sv",
        "edits": [(159, REQUEST_LINE, "      request <= handshake & ~1'b1;")],
    },
}

if __name__ == "__main__":
    mutate.MUTANTS.update(DRAW)
    mutate.main()
