#!/usr/bin/env python3
# ======================================================================
# bad_copy.py : RTL copies whose outputs clear late in reset
# ======================================================================
# Bad cases of the bench's reset checks. In each copy one output register
# takes a synchronous reset, so that it stays high after rst_n falls until
# the next rising clk edge: bf_ready in the ingress, det_valid in the
# detection buffer. Usage: bad_copy.py KIND SOURCE_RTL_DIR TARGET_RTL_DIR
import pathlib
import shutil
import sys

EDITS = {
    "bf_ready": ("bdu_ingress.sv", [
        ("      bf_ready <= 1'b0;\n      stall    <= 4'd0;\n", "      stall    <= 4'd0;\n"),
        ("      if (accept) begin\n        bf_ready <= 1'b0;\n        stall    <= hold - 4'd1;\n",
         "      if (accept) begin\n        stall    <= hold - 4'd1;\n"),
        ("      end else begin\n        bf_ready <= 1'b1;\n      end\n", "      end\n"),
        ("  assign framing_sum = 17'(framing) + 17'(new_errors);\n",
         "  assign framing_sum = 17'(framing) + 17'(new_errors);\n\n"
         "  always_ff @(posedge clk) begin\n"
         "    if (!rst_n)\n      bf_ready <= 1'b0;\n"
         "    else if (accept)\n      bf_ready <= 1'b0;\n"
         "    else if (stall == 4'd0)\n      bf_ready <= 1'b1;\n"
         "  end\n"),
    ]),
    "det_valid": ("bdu_detbuf.sv", [
        ("  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      det_valid <= 1'b0;\n",
         "  always_ff @(posedge clk) begin\n    if (!rst_n) begin\n      det_valid <= 1'b0;\n"),
    ]),
}

kind, source, target = sys.argv[1:4]
name, edits = EDITS[kind]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)
path = pathlib.Path(target) / name
text = path.read_text()
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"bad_copy: {name}: an edit for {kind} matches {text.count(old)} times")
    text = text.replace(old, new)
path.write_text(text)
print(f"bad_copy: {path} with {kind} cleared at the first rising clk edge in reset")
