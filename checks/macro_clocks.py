import re
import sys

netlist_in, netlist_out = sys.argv[1], sys.argv[2]
text = open(netlist_in).read()

instance_pattern = re.compile(r"^  (\S+) (\\?\S+)\s*\((.*?)\n  \);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")

cells = []
for match in instance_pattern.finditer(text):
    pins = dict(pin_pattern.findall(match.group(3)))
    cells.append((match.group(1), match.group(2).lstrip("\\"), pins, match.span()))

gates = {pins["GCLK"]: (name, pins) for master, name, pins, span in cells if master.startswith("ICG")}
macros = [cell for cell in cells if cell[0].startswith("fakeram")]

# a macro behind a gate must see an edge exactly when its own chip enable is high, and every edge in
# shift; its clock pin then takes the gate's input, so that the proof compares the rest
failed = 0
gated = 0
edits = []
for master, name, pins, span in macros:
    clock = pins["clk"]
    if clock not in gates:
        print(f"macro {name}: clock {clock} straight from the tree")
        continue
    gate_name, gate_pins = gates[clock]
    if gate_pins["ENA"] != pins["ce_in"] or gate_pins["SE"] != "scan_en":
        print(f"FAIL macro {name}: gate {gate_name} enabled by {gate_pins['ENA']} and {gate_pins['SE']}, "
              f"not by ce_in {pins['ce_in']} and scan_en")
        failed += 1
        continue
    print(f"macro {name}: gate {gate_name}, enable is ce_in {pins['ce_in']}, test enable scan_en")
    gated += 1
    body = text[span[0]:span[1]]
    edits.append((span, body.replace(f".clk({clock})", f".clk({gate_pins['CLK']})", 1)))

for span, body in sorted(edits, reverse=True):
    text = text[:span[0]] + body + text[span[1]:]
open(netlist_out, "w").write(text)

print(f"macro clocks: {len(macros)} macros, {gated} behind a gate on their chip enable, {failed} failed")
if failed or not macros:
    sys.exit(1)
