#!/usr/bin/env python3
"""Show that each check of the control benches fails on a fault.

Every fault is one edit of a copy of the RTL. The bench that owns the check is
built against the edited copy and must fail with that check named.
"""

import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "ctrl" / "faults"

COMMON = ["rtl/dms_pkg.sv", "rtl/clock_gate.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv",
          "tb/models/ICGx2_ASAP7_75t_L.v"]
BENCHES = {
    "pixel": ("pixel_path_tb", ["rtl/pix_in.sv", "rtl/pipe_ctrl.sv", "rtl/pix_out.sv",
                                "tests/unit/ctrl/pixel_path_tb.sv"]),
    "cfg": ("cfg_path_tb", ["rtl/cfg_regs.sv", "rtl/cfg_cdc.sv", "tests/unit/ctrl/cfg_path_tb.sv"]),
}

# name, file, text, replacement, bench, plusargs, check that must fail
FAULTS = [
    ("registered_ready", "rtl/pix_out.sv",
     "assign transfer = m_axis_tvalid && m_axis_tready;",
     "logic ready_late;\n  always_ff @(posedge clk) ready_late <= m_axis_tready;\n"
     "  assign transfer = m_axis_tvalid && ready_late;",
     "pixel", ["+seed=1"], "order"),
    ("input_room_short", "rtl/pix_in.sv",
     "assign fits = count_next + 3'(s_axis_tready) <= 3'd3;",
     "assign fits = count_next + 3'(s_axis_tready) <= 3'd2;",
     "pixel", ["+seed=1"], "ready_held"),
    ("registered_room", "rtl/pix_out.sv",
     "assign out_room = count + 3'(adv) <= 3'd3;",
     "logic room_late;\n  always_ff @(posedge clk) room_late <= count + 3'(adv) <= 3'd2;\n"
     "  assign out_room = room_late;",
     "pixel", ["+seed=1"], "ready_after_stall"),
    ("no_drain_hold", "rtl/pix_in.sv",
     "assign hold_next = final_step || (accept_hold && stripe_open);",
     "assign hold_next = 1'b0;",
     "pixel", ["+seed=1"], "drain_ready"),
    ("no_last_mask", "rtl/pix_in.sv",
     "assign s_axis_tready = ready && port_enable && !final_step;",
     "assign s_axis_tready = ready && port_enable;",
     "pixel", ["+seed=1"], "drain_ready"),
    ("predicted_last", "rtl/pix_in.sv",
     "      ready <= fits && !hold_next;",
     "      ready <= fits && !hold_next && !(s_axis_tready && open_next && next_is_last);",
     "pixel", ["+seed=1"], "ready_after_stall"),
    ("input_overrun", "rtl/pix_in.sv",
     "assign fits = count_next + 3'(s_axis_tready) <= 3'd3;",
     "assign fits = count_next + 3'(s_axis_tready) <= 3'd5;",
     "pixel", ["+seed=1"], "fifo_overrun"),
    ("late_port_disable", "rtl/reset_sync.sv",
     "assign port_enable = released && !rst;",
     "assign port_enable = !rst;",
     "pixel", ["+seed=11", "+reset"], "reset_ports"),
    ("open_not_reset", "rtl/pipe_ctrl.sv",
     "      open <= 1'b0;\n      drain <= 1'b0;",
     "      drain <= 1'b0;",
     "pixel", ["+seed=11", "+reset"], "reset_state"),
    ("never_close", "rtl/pipe_ctrl.sv",
     "assign close = drain && done && out_empty;",
     "assign close = 1'b0;",
     "pixel", ["+seed=1", "+stripes=3"], "close"),
    ("no_tlast_missing", "rtl/pipe_ctrl.sv",
     "tlast_missing <= taking && !in_last && at_last_col;",
     "tlast_missing <= 1'b0;",
     "pixel", ["+seed=1"], "errors"),
    ("uneven_adv_copy", "rtl/pipe_ctrl.sv",
     "        advance_copy <= advance_next;",
     "        advance_copy <= k == 2 ? advance_next && open_next : advance_next;",
     "pixel", ["+seed=1"], "adv_copies"),
    ("copy_in_stripe", "rtl/pipe_ctrl.sv",
     "assign copy_now = copy_request && !open && !advance && !port_open;",
     "assign copy_now = copy_request && !advance;",
     "pixel", ["+seed=1"], "copy_point"),
    ("copy_at_port_open", "rtl/pipe_ctrl.sv",
     "assign copy_now = copy_request && !open && !advance && !port_open;",
     "assign copy_now = copy_request && !open && !advance;",
     "pixel", ["+seed=1"], "copy_point"),
    ("slow_drain", "rtl/pipe_ctrl.sv",
     "  assign advance_next = out_room && (arm",
     "  logic slow;\n  always_ff @(posedge clk) slow <= !slow;\n"
     "  assign advance_next = out_room && (!drain_next || slow) && (arm",
     "pixel", ["+seed=1"], "drain_time"),
    ("late_reopen", "rtl/pipe_ctrl.sv",
     "assign close = drain && done && out_empty;",
     "logic [3:0] settle;\n  always_ff @(posedge clk) settle <= out_empty ? settle + 4'd1 : 4'd0;\n"
     "  assign close = drain && done && out_empty && settle == 4'd15;",
     "pixel", ["+seed=1"], "reopen"),
    ("height_mask", "rtl/cfg_regs.sv",
     "words[1][11:0] = set.height;",
     "words[1][10:0] = set.height[10:0];",
     "cfg", ["+seed=1"], "map"),
    ("no_width_limit", "rtl/cfg_regs.sv",
     "&& staged_set.width <= 11'(WIDTH_MAX)",
     "",
     "cfg", ["+seed=1"], "commit"),
    ("copy_anytime", "rtl/cfg_cdc.sv",
     "assign copy = copy_request && copy_now;",
     "assign copy = copy_request;",
     "cfg", ["+seed=1"], "copy_point"),
    ("partial_copy", "rtl/cfg_cdc.sv",
     "      params <= committed;",
     "      params.width <= committed.width;",
     "cfg", ["+seed=1"], "whole_set"),
    ("read_clear_wins", "rtl/cfg_regs.sv",
     "      error <= error_events;",
     "      error <= '0;",
     "cfg", ["+seed=1"], "clear_on_read"),
    ("no_pending", "rtl/cfg_cdc.sv",
     "error_pending <= (error_pending | error_pulses) & ~error_start;",
     "error_pending <= '0;",
     "cfg", ["+seed=1"], "error_crossing"),
    ("error_high_bits", "rtl/cfg_regs.sv",
     "INDEX_ERROR: read_value = {26'd0, error};",
     "INDEX_ERROR: read_value = {26'd1, error};",
     "cfg", ["+seed=1"], "error_read"),
    ("ack_pulse", "rtl/cfg_regs.sv",
     "ack <= (ack || access) && port_req;",
     "ack <= access;",
     "cfg", ["+seed=1"], "four_phase"),
    ("rdata_kept", "rtl/cfg_regs.sv",
     ".en     (access || (ack && !port_req) || rst),",
     ".en     (access || rst),",
     "cfg", ["+seed=1"], "rdata_zero"),
    ("access_while_held", "rtl/cfg_regs.sv",
     "assign access = port_req && !ack && port_enable;",
     "assign access = port_req && port_enable;",
     "cfg", ["+seed=1"], "served_once"),
    ("copy_after_restart", "rtl/cfg_cdc.sv",
     "assign copy_request = request_seen && !ack && !restart && !cfg_in_reset;",
     "assign copy_request = request_seen && !ack && !cfg_in_reset;",
     "cfg", ["+seed=1"], "reset_phase"),
    ("busy_without_ack", "rtl/cfg_regs.sv",
     "assign busy = commit_request || commit_ack || pix_restart;",
     "assign busy = commit_request || pix_restart;",
     "cfg", ["+seed=1"], "false_ack"),
    ("late_cfg_disable", "rtl/reset_sync.sv",
     "assign port_enable = released && !rst;",
     "assign port_enable = !rst;",
     "cfg", ["+seed=1"], "reset_ports"),
    ("ack_not_reset", "rtl/cfg_regs.sv",
     "    if (rst) begin\n      ack <= 1'b0;\n    end else begin\n      ack <= (ack || access) && port_req;\n    end",
     "    ack <= (ack || access) && port_req;",
     "cfg", ["+seed=1"], "across_reset"),
]


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode


def main():
    only = sys.argv[1:]
    BUILD.mkdir(parents=True, exist_ok=True)
    objects = BUILD / "obj"
    results = []
    for name, path, text, replacement, bench, plusargs, check in FAULTS:
        if only and name not in only:
            continue
        top, sources = BENCHES[bench]
        folder = BUILD / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)

        # edit a copy of the file
        original = (ROOT / path).read_text()
        if original.count(text) != 1:
            print(f"fault {name}: text not found exactly once in {path}", flush=True)
            results.append((name, check, "not applied"))
            continue
        edited = folder / pathlib.Path(path).name
        edited.write_text(original.replace(text, replacement))
        files = [str(edited) if f == path else str(ROOT / f) for f in COMMON + sources]

        # build against the copy and run
        prefix = "V" + re.sub(r"\W", "_", name)
        print(f"fault {name}: building {top} with {path} edited", flush=True)
        command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top, "--prefix", prefix,
                   "-Mdir", str(objects), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0"] + files
        if run(command, folder / "build.log") != 0:
            print(f"fault {name}: build failed", flush=True)
            results.append((name, check, "build failed"))
            continue
        run([str(objects / prefix)] + plusargs, folder / "run.log")
        output = (folder / "run.log").read_text()
        failed_checks = sorted(set(re.findall(r"^check (\w+) failed", output, re.M)))
        caught = "FAIL" in output and check in failed_checks
        verdict = "caught" if caught else "MISSED"
        print(f"fault {name}: {verdict}, check {check} expected, failed checks {' '.join(failed_checks) or 'none'}",
              flush=True)
        results.append((name, check, verdict + " (" + " ".join(failed_checks) + ")"))

    missed = [r for r in results if not r[2].startswith("caught")]
    print(f"{len(results) - len(missed)} passed, {len(missed)} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
