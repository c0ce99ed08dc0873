"""Bad copy of the ECO netlist for make eco-eq-bad: the tap buffers of average sum bits 3 and 4 trade
their inputs, so the downgrade strobe compares a wrong average."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = r"(BUFx2_ASAP7_75t_SL eco1_tap_new_average_{} \(\.A\()([^)]+)(\))"
three = re.search(pattern.format(3), text)
four = re.search(pattern.format(4), text)
if not three or not four:
    sys.exit("eco_netlist_bad: the tap buffers of bits 3 and 4 are not in " + source)
text = re.sub(pattern.format(3), lambda m: m.group(1) + four.group(2) + m.group(3), text)
text = re.sub(pattern.format(4), lambda m: m.group(1) + three.group(2) + m.group(3), text)
open(target, "w").write(text)
print("eco_netlist_bad: average taps 3 and 4 swapped ({} and {})".format(three.group(2), four.group(2)))
