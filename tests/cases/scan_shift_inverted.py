#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift_inverted.py : an inverter put in front of one scan input
# ---------------------------------------------------------------------------
# expect: scan_out\[[0-9]\] repeats scan_in\[[0-9]\] at [0-9]+ (true|inverted), the traced chain gives [0-9]+ (inverted|true)
import re
import sys

text = open(sys.argv[1]).read()
flop = re.search(r"\\u_slice1\.m0_q_reg\[7\] +\(([^;]*)\);", text)
if flop is None:
    sys.exit("u_slice1.m0_q_reg[7] not found in %s" % sys.argv[1])
net = re.search(r"\.SI\(([^)]*)\)", flop.group(1)).group(1)
pins = flop.group(1).replace(".SI(%s)" % net, ".SI(case_inverted_si)")
start, end = flop.span(1)
text = text[:start] + pins + text[end:]
header = text.index(";", text.index("module dsp_tile")) + 1
text = text[:header] + "\n wire case_inverted_si;" + text[header:]
footer = text.index("endmodule", header)
inverter = " INVx1_ASAP7_75t_L case_inverter (.A(%s),\n    .Y(case_inverted_si));\n" % net
open(sys.argv[2], "w").write(text[:footer] + inverter + text[footer:])
