"""A mapping of the patch that leaves each output on the patch's first input and uses no cell: the
empty patch of the cmd_op rehearsal before the patch step proved its rewritings. Reads PATCH_FILE,
writes PATCH_OUT, as the remap command does."""
import os
import re
import sys

text = open(os.environ["PATCH_FILE"]).read()
inputs = re.findall(r"^\s*input (\w+);", text, flags=re.M)
outputs = re.findall(r"^\s*output (\w+);", text, flags=re.M)
if not inputs or not outputs:
    sys.exit("the patch has no input or no output")
lines = ["module eco_patch(%s);" % ", ".join(inputs + outputs)]
lines += ["  input %s;" % port for port in inputs]
lines += ["  output %s;" % port for port in outputs]
lines += ["  assign %s = %s;" % (port, inputs[0]) for port in outputs]
lines.append("endmodule")
open(os.environ["PATCH_OUT"], "w").write("\n".join(lines) + "\n")
