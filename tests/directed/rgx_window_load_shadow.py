#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

# The shadow's write stage loads the last state of every window of a copy, not only of its last
# window, as the lane does with u_replay.b_load stuck at 1.
ALIGNER_EDITS = [
    ("  output logic              load_valid,\n",
     "  output logic              load_valid,\n  output logic              shadow_load_valid,\n"),
    ("  logic              p_load;\n",
     "  logic              p_load;\n  logic              shadow_p_load;\n"),
    ("      p_load  <= b_load;\n",
     "      p_load  <= b_load;\n      shadow_p_load <= 1'b1;\n"),
    ("      p_load   <= 1'b0;\n",
     "      p_load   <= 1'b0;\n      shadow_p_load <= 1'b0;\n"),
    ("  assign load_state = p_window_states[last_lane];\n",
     "  assign load_state = p_window_states[last_lane];\n"
     "  assign shadow_load_valid = p_valid & (p_kind == K_WINDOW) & shadow_p_load;\n"),
]

SHADOW = """
  // SHADOW STATE
  logic [7:0] shadow_held;
  logic [7:0] shadow_next_state;
  logic [7:0] shadow_table_address;

  always_comb begin
`ifdef RGX_TABLE256
    if (store_write) begin
      shadow_held = store_state;
    end else if (row_write) begin
`else
    if (row_write) begin
`endif
      shadow_held = tbl_addr_q[10:3];
    end else if (shadow_load_valid) begin
      shadow_held = load_state;
    end else begin
      shadow_held = shadow_state;
    end
  end

  assign shadow_next_state    = c_step ? stepped : shadow_held;
  assign shadow_table_address = ({8{c_step & ~restart}} & stepped) | ({8{~c_step & ~restart}} & shadow_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_state <= 8'd0;
    end else begin
      shadow_state <= shadow_next_state;
    end
  end

  // A step reads the state in the resync compare, and the macro reads the address when enabled.
  always_comb begin
    if (c_step) assert (shadow_state == state);
    if (|table_enable) assert (shadow_table_address == table_address);
  end

"""

ENGINE_EDITS = [
    ("  input  logic              load_valid,\n",
     "  input  logic              load_valid,\n  input  logic              shadow_load_valid,\n"),
    ("  output logic [7:0]        state,\n",
     "  output logic [7:0]        state,\n  output logic [7:0]        shadow_state,\n"),
    ("  // RESYNC COMPARE\n", SHADOW + "  // RESYNC COMPARE\n"),
]

# A stepped entry in the write stage gives the state to the forwarding window, the newest words,
# the match records and the state banks. Scan shift opens the newest words' gate in any cycle.
LANE_CHECK = """  // SHADOW CHECK
  always_comb begin
    if (p_kind == 3'd1 && (p_valid || write_enable != 4'd0 || scan_en)) assert (shadow_state == state);
  end

endmodule"""

LANE_EDITS = [
    ("  logic               load_valid;\n",
     "  logic               load_valid;\n  logic               shadow_load_valid;\n  logic [7:0]         shadow_state;\n"),
    ("    .load_valid       (load_valid),\n",
     "    .load_valid       (load_valid),\n    .shadow_load_valid (shadow_load_valid),\n"),
    ("    .state            (state),\n",
     "    .state            (state),\n    .shadow_state     (shadow_state),\n"),
    ("    .load_valid         (load_valid),\n",
     "    .load_valid         (load_valid),\n    .shadow_load_valid  (shadow_load_valid),\n"),
    ("endmodule", LANE_CHECK),
]

# The proof's own bad input: a shadow that never loads a window's state.
NO_LOAD_EDITS = [
    ("  assign shadow_load_valid = p_valid & (p_kind == K_WINDOW) & shadow_p_load;\n",
     "  assign shadow_load_valid = 1'b0;\n"),
]


def edit(path, edits):
    text = path.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"{path}: {text.count(old)} places for {old.strip()!r}, expected 1")
        text = text.replace(old, new)
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Copies the RTL with the shadow state of the window-load mutant and its checks.")
    parser.add_argument("rtl", type=Path)
    parser.add_argument("macros", type=Path, nargs="+", help="macro models, written out as empty modules")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--no-load", action="store_true", help="a shadow that never loads, which the proof must fail")
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    shutil.copytree(args.rtl, args.out / "rtl")
    lane = args.out / "rtl" / "lane"
    edit(lane / "rgx_write_aligner.sv", ALIGNER_EDITS + (NO_LOAD_EDITS if args.no_load else []))
    edit(lane / "rgx_dfa_engine.sv", ENGINE_EDITS)
    edit(lane / "rgx_lane.sv", LANE_EDITS)

    # The macros are cut out: their read data is left undriven, and the proof gives it any value.
    modules = []
    for model in args.macros:
        header = re.search(r"^module\b.*?\);", model.read_text(), re.S | re.M)
        if header is None:
            print(f"{model}: no module header", file=sys.stderr)
            return 1
        modules.append(header.group(0) + "\nendmodule\n")
    (args.out / "macros.sv").write_text("\n".join(modules))
    return 0


if __name__ == "__main__":
    sys.exit(main())
