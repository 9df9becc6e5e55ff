#!/usr/bin/env python3
"""Turn the extracted scope into a single-clock model for the equivalence proof.

usage: proof_model.py SCOPE.json MODEL.json NAME RESET_CYCLES
"""
import json
import sys

CLOCK_GATE = "ICGx2_ASAP7_75t_R"
MACRO = "fakeram_256x128"
CLOCK = "core_clk"
RESET = "core_rst"


def fail(message):
    sys.exit(f"proof_model: {message}")


scope_path, model_path, name = sys.argv[1:4]
reset_cycles = int(sys.argv[4])
design = json.load(open(scope_path))
module = design["modules"]["flm_scope"]
cells = module["cells"]
ports = module["ports"]
netnames = module["netnames"]
next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))


def new_bits(width):
    global next_bit
    bits = list(range(next_bit, next_bit + width))
    next_bit += width
    return bits


def binary(value, width=32):
    return format(value, f"0{width}b")


def add_cell(cell_name, cell_type, parameters, connections, directions):
    if cell_name in cells:
        fail(f"cell {cell_name} exists already")
    cells[cell_name] = {
        "hide_name": 0,
        "type": cell_type,
        "parameters": {key: binary(value) for key, value in parameters.items()},
        "attributes": {},
        "port_directions": directions,
        "connections": connections,
    }


def add_gate(cell_name, cell_type, a, b):
    y = new_bits(len(a))
    add_cell(cell_name, cell_type, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": len(a)},
             {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
    return y


def add_mux(cell_name, a, b, select, y=None):
    y = y or new_bits(len(a))
    add_cell(cell_name, "$mux", {"WIDTH": len(a)}, {"A": a, "B": b, "S": select, "Y": y},
             {"A": "input", "B": "input", "S": "input", "Y": "output"})
    return y


def add_port(port_name, direction, bits):
    if port_name in ports:
        fail(f"port {port_name} exists already")
    ports[port_name] = {"direction": direction, "bits": bits}
    netnames[port_name] = {"hide_name": 0, "bits": bits, "attributes": {}}


clock_bit = ports[CLOCK]["bits"][0]
reset_bit = ports[RESET]["bits"][0]

# Public name of every bit, for names that match between the two designs
bit_names = {}
for net_name in sorted(netnames):
    net = netnames[net_name]
    if net["hide_name"]:
        continue
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int) and bit not in bit_names:
            bit_names[bit] = f"{net_name}[{index}]"

# First-cycle flag
first = new_bits(1)
add_cell("proof_first_reg", "$dff", {"CLK_POLARITY": 1, "WIDTH": 1}, {"CLK": [clock_bit], "D": ["0"], "Q": first},
         {"CLK": "input", "D": "input", "Q": "output"})
netnames["proof_first"] = {"hide_name": 0, "bits": first, "attributes": {"init": "1"}}

# Clock gates become enables
gate_enable = {}
for cell_name, cell in list(cells.items()):
    if cell["type"] != CLOCK_GATE:
        continue
    pins = cell["connections"]
    if pins["CLK"] != [clock_bit]:
        fail(f"{cell_name} is not on {CLOCK}")
    enable = add_gate(f"proof_enable.{cell_name}", "$or", pins["ENA"], pins["SE"])
    gate_enable[pins["GCLK"][0]] = enable[0]
    del cells[cell_name]


def clock_enable(cell_name, bit):
    if bit == clock_bit:
        return None
    if bit in gate_enable:
        return gate_enable[bit]
    fail(f"{cell_name} is clocked by neither {CLOCK} nor a clock gate")


# Registers on a gated clock load only when their gate is enabled
registers = []
for cell_name, cell in list(cells.items()):
    if cell_name.startswith("proof_"):
        continue
    if cell["type"] == "$dff":
        if cell["parameters"]["CLK_POLARITY"].lstrip("0") != "1":
            fail(f"{cell_name} is on the falling edge")
        pins = cell["connections"]
        enable = clock_enable(cell_name, pins["CLK"][0])
        if enable is not None:
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = binary(1)
            cell["port_directions"]["EN"] = "input"
            pins["EN"] = [enable]
            pins["CLK"] = [clock_bit]
        registers.append(cell_name)
    elif cell["type"].startswith("$") and ("ff" in cell["type"] or "latch" in cell["type"] or cell["type"].startswith("$mem")):
        fail(f"{cell_name} has the unexpected type {cell['type']}")

# Both designs start from one shared state, given by the input proof_init in
# the first cycle. Each register bit takes its input bit by public name, so
# the two port layouts match. The registers behind start at 0 in both, which
# lets the prover pair them.
init_bits = {}
for cell_name in registers:
    pins = cells[cell_name]["connections"]
    width = len(pins["Q"])
    held = new_bits(width)
    start = new_bits(width)
    for q_bit, start_bit in zip(pins["Q"], start):
        if q_bit not in bit_names:
            fail(f"{cell_name} has a register bit without a public name")
        init_bits[bit_names[q_bit]] = start_bit
    add_mux(f"proof_start.{cell_name}", held, start, first, y=pins["Q"])
    netnames[f"proof_held.{cell_name}"] = {"hide_name": 0, "bits": held, "attributes": {"init": "0" * width}}
    pins["Q"] = held
init_names = sorted(init_bits)
add_port("proof_init", "input", [init_bits[key] for key in init_names])

# Every core reset lasts at least reset_cycles cycles, the first one from
# cycle 0 included. The reset stays on while it has been on in the last
# cycle but not in all of the last reset_cycles cycles.
reset_pin = new_bits(1)
reset_internal = ports[RESET]["bits"]
ports[RESET]["bits"] = reset_pin
netnames[RESET]["bits"] = reset_pin
history = []
previous = reset_internal
for cycle in range(1, reset_cycles + 1):
    stage = new_bits(1)
    add_cell(f"proof_reset_reg{cycle}", "$dff", {"CLK_POLARITY": 1, "WIDTH": 1}, {"CLK": [clock_bit], "D": previous, "Q": stage},
             {"CLK": "input", "D": "input", "Q": "output"})
    netnames[f"proof_reset_history{cycle}"] = {"hide_name": 0, "bits": stage, "attributes": {"init": "0"}}
    history += stage
    previous = stage
complete = new_bits(1)
add_cell("proof_reset_complete", "$reduce_and", {"A_SIGNED": 0, "A_WIDTH": reset_cycles, "Y_WIDTH": 1}, {"A": history, "Y": complete},
         {"A": "input", "Y": "output"})
incomplete = new_bits(1)
add_cell("proof_reset_incomplete", "$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}, {"A": complete, "Y": incomplete},
         {"A": "input", "Y": "output"})
held = add_gate("proof_reset_held", "$and", history[:1], incomplete)
requested = add_gate("proof_reset_requested", "$or", reset_pin, first)
add_gate("proof_reset", "$or", requested, held)
cells["proof_reset"]["connections"]["Y"] = reset_internal

# Macros are cut at their pins. Read data comes from a shared input, and the
# operation each cycle, masked where the macro is not enabled, is compared.
for cell_name, cell in sorted(cells.items()):
    if cell["type"] != MACRO:
        continue
    pins = cell["connections"]
    enable = clock_enable(cell_name, pins["clk"][0])
    enabled = pins["ce_in"] if enable is None else add_gate(f"proof_box_enable.{cell_name}", "$and", pins["ce_in"], [enable])
    writing = add_gate(f"proof_box_write.{cell_name}", "$and", enabled, pins["we_in"])
    operation = pins["we_in"] + pins["addr_in"]
    add_port(f"box.{cell_name}.enable", "output", enabled)
    add_port(f"box.{cell_name}.operation", "output", add_mux(f"proof_box_operation.{cell_name}", ["0"] * len(operation), operation, enabled))
    add_port(f"box.{cell_name}.wdata", "output", add_mux(f"proof_box_wdata.{cell_name}", ["0"] * len(pins["wd_in"]), pins["wd_in"], writing))
    add_port(f"box.{cell_name}.rdata", "input", pins["rd_out"])
    del cells[cell_name]

for cell_name, cell in cells.items():
    if not cell["type"].startswith("$"):
        fail(f"{cell_name} is a cell of type {cell['type']} with no model")

# Ports that submod left as inout are split into the bits driven inside
# (outputs) and the bits driven outside (inputs)
driven = set()
for cell in cells.values():
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) == "output":
            driven.update(bit for bit in bits if isinstance(bit, int))
for port_name in sorted(ports):
    port = ports[port_name]
    if port["direction"] != "inout":
        continue
    inside = [bit for bit in port["bits"] if bit in driven]
    outside = [bit for bit in port["bits"] if bit not in driven]
    del ports[port_name]
    netnames[f"{port_name}_all"] = netnames.pop(port_name)
    if inside:
        add_port(port_name, "output", inside)
    if outside:
        add_port(f"{port_name}_in", "input", outside)

json.dump({"creator": design.get("creator", ""), "modules": {name: module}}, open(model_path, "w"))
with open(model_path.replace(".json", ".init"), "w") as names:
    names.write("\n".join(init_names) + "\n")
