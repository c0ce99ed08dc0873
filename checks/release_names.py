import re
import sys
from pathlib import Path

# registers that release 1.1 moved from an array into a generate block, with the number of flops
# of each group; the entry index goes back behind the register name, as in release 1.0
groups = {
    ("u_compressor", "g_slot", "slot"): 216,
    ("u_packer", "g_queue", "queue_slot"): 16,
    ("u_packer", "g_queue", "queue_mode"): 8,
    ("u_packer", "g_queue", "queue_tag"): 120,
    ("u_packer", "g_queue", "queue_exp_iq"): 64,
    ("u_packer", "g_queue", "queue_exp_sym"): 32,
    ("u_packer", "g_queue", "queue_avg"): 48,
    ("u_packer", "g_queue", "queue_sinr"): 44,
    ("u_packer", "g_buffer", "buffer_data"): 1024,
    ("u_packer", "g_buffer", "buffer_last"): 4,
    ("u_buffer", "g_iq", "iq_hold_data"): 512,
    ("u_buffer", "g_iq", "iq_hold_address"): 32,
    ("u_buffer", "g_sym", "sym_hold_data"): 128,
    ("u_buffer", "g_sym", "sym_hold_address"): 16,
}


def pattern(module, block, register):
    return re.compile(rf"{module}\.{block}\[(\d+)\]\.{register}(?=[\[\s$]|$)", re.M)


def rename(text, module, block, register):
    return pattern(module, block, register).sub(lambda match: f"{module}.{register}[{match.group(1)}]", text)


# the netlist: register instances only, each group counted
netlist_in, netlist_out = sys.argv[1], sys.argv[2]
text = Path(netlist_in).read_text()
instance = re.compile(r"^  \w+ (\\\S+\$_\w+_) ", re.M)

failed = 0
total = 0
for (module, block, register), expected in groups.items():
    found = [name for name in instance.findall(text) if pattern(module, block, register).match(name[1:])]
    status = "ok" if len(found) == expected else "FAIL"
    if status == "FAIL":
        failed += 1
    total += len(found)
    print(f"{status} {module}.{block}[n].{register}: {len(found)} flops, {expected} expected")
    text = rename(text, module, block, register)

leftover = [name for name in instance.findall(text)
            if any(f"{module}.{block}[" in name for module, block, register in groups)]
if leftover:
    print(f"FAIL {len(leftover)} flops of the blocks keep their names, such as {leftover[0]}")
    failed += 1
Path(netlist_out).write_text(text)

print(f"release names: {total} flops renamed in {len(groups)} groups, {failed} failed")
if failed:
    sys.exit(1)
