import re
import sys

from edit_netlist import add_before_end, statement

# A buffer added between a macro input pin and the net that its observation tap hangs on.
source, damaged = sys.argv[1:]
text = open(source).read()

# The first macro input on a plain net that also feeds an XOR or XNOR, so that only the new buffer
# breaks its observation.
xor_inputs = set()
for body in re.findall(r"^\s*XN?OR\w+\s+\S+\s*\(([^;]*)\);", text, re.M):
    xor_inputs.update(re.findall(r"\.[AB]\s*\(\s*([A-Za-z_]\w*)\s*\)", body))
for macro in re.findall(r"^\s*fakeram_256x128\s+\\?(\S+)\s*\(", text, re.M):
    start, end = statement(text, macro)
    body = text[start:end]
    inputs = re.sub(r"\.(rd_out|clk)\s*\((\{[^}]*\}|[^)]*)\)", "", body)
    tapped = [net for net in re.findall(r"(?<![\\\w])([A-Za-z_]\w*)(?![\w\[])", inputs) if net in xor_inputs]
    if tapped:
        break
else:
    sys.exit("no macro input is tapped at its own net")

net = tapped[0]
body = re.sub(r"(?<![\\\w])" + net + r"(?![\w\[])", "fault_buffered", body, count=1)
text = text[:start] + body + text[end:]
text = add_before_end(text, f" wire fault_buffered;\n BUFx2_ASAP7_75t_R fault_buffer (.A({net}),\n    .Y(fault_buffered));\n")
open(damaged, "w").write(text)
print(f"damaged: fault_buffer between net {net} and its pin of {macro}")
