# ----------------------------------------------------------------------
# reset_xcheck_fault.py
# Plant a lost reset of res_valid for the four-state check
# ----------------------------------------------------------------------

import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
original = """    if (rst_unit) begin
      res_valid <= 1'b0;
    end else if (output_load) begin"""
if original not in text:
    sys.exit("reset_xcheck_fault.py: the reset of res_valid was not found")
open(target, "w").write("// deliberate test bug: res_valid has no reset\n" + text.replace(original, "    if (output_load) begin"))
