"""Fan-in cones of the registers that revision 0x02 changes, synthesis against the ECO.

    python3 eco/compare_cones.py SYNTH_NETLIST ECO_NETLIST ECO_REPORT
"""
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
CHANGED = ["u_capture0.trigger_taken", "u_capture1.trigger_taken",
           "u_capture0.creg_rdata[25]", "u_capture1.creg_rdata[25]"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def register_name(instance):
    return re.sub(r"\$_.*$", "", instance.replace("\\", ""))


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    if not cells:
        fail(f"no cells read from {path}")
    return cells, drivers


def cone(cells, drivers, register, renamed):
    """Leaves and gates of the cone behind a register's D pin.

    The cone runs back through combinational cells to registers, ports and tie
    cells. The ECO's new registers are spare flops, which the ECO report maps
    to the RTL's names.
    """
    matches = [name for name in cells
               if renamed.get(name, register_name(name)) == register and SEQUENTIAL.match(cells[name][0])]
    if len(matches) != 1:
        fail(f"{len(matches)} registers named {register}")
    leaves = set()
    gates = set()
    stack = [cells[matches[0]][1].get("D")]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            leaves.add(f"port {net}")
            continue
        cell, pins = cells[driver]
        if SEQUENTIAL.match(cell):
            leaves.add(renamed.get(driver, register_name(driver)))
        elif cell.startswith("TIE"):
            leaves.add(f"tie {cell[:5]}")
        else:
            gates.add(driver)
            stack.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    return leaves, gates


def main():
    if len(sys.argv) != 4:
        fail("usage: compare_cones.py SYNTH_NETLIST ECO_NETLIST ECO_REPORT")
    synth_path, eco_path, report_path = sys.argv[1:]

    # Spare flops of the ECO under their RTL names
    renamed = {}
    for line in open(report_path):
        found = re.match(r"(u_capture\d) trigger taken: register (\S+) on", line)
        if found:
            renamed[found.group(2)] = f"{found.group(1)}.trigger_taken"
    if len(renamed) != 2:
        fail(f"{len(renamed)} new registers named in {report_path}, not 2")

    synth = read_netlist(synth_path)
    eco = read_netlist(eco_path)
    failed = 0
    print(f"{'register':28} {'leaves':>6} {'synthesis gates':>15} {'ECO gates':>9}  result")
    for register in CHANGED:
        synth_leaves, synth_gates = cone(*synth, register, {})
        eco_leaves, eco_gates = cone(*eco, register, renamed)
        same = synth_leaves == eco_leaves
        failed += not same
        spares = sorted(gate for gate in eco_gates if gate.startswith("spare_"))
        print(f"{register:28} {len(synth_leaves):6} {len(synth_gates):15} {len(eco_gates):9}  "
              f"{'same leaves' if same else 'DIFFERENT leaves'}; ECO spares in the cone: {', '.join(spares)}")
        for leaf in sorted(synth_leaves ^ eco_leaves):
            side = "synthesis only" if leaf in synth_leaves else "ECO only"
            print(f"    {side}: {leaf}")
    if failed:
        fail(f"{failed} cones differ")
    print("PASS every changed register reads the same registers and ports in both netlists")


main()
