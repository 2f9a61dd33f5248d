#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_netlist.py: netlist copies with one known fault
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True

import netlist

THROUGH = re.compile(r"^(BUF|INV|HB)")
REGISTER = re.compile(r"^(DFF|SDF)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def replace_pin(text, instance, pin, expression):
    """Instance text with one pin reconnected."""
    statement = text[instance.start:instance.end]
    pattern = re.compile(r"(\.%s\s*\()\s*(?:\\\S+\s|[^()\\])*?\s*\)" % re.escape(pin), re.S)
    statement, count = pattern.subn(lambda match: match.group(1) + expression + ")", statement)
    if count != 1:
        sys.exit("cannot find pin %s of %s" % (pin, instance.name))
    return statement


def rewrite(text, edits, path, failure):
    """Writes text with each (instance, new statement) in place, and the
    failure that a check must report on it."""
    pieces = []
    position = 0
    for instance, statement in sorted(edits, key=lambda edit: edit[0].start):
        pieces += [text[position:instance.start], statement]
        position = instance.end
    pieces.append(text[position:])
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("// Copy with a fault made by break_netlist.py\n" + "".join(pieces))
    with open(re.sub(r"\.v$", "", path) + ".expect", "w") as handle:
        handle.write(failure + "\n")


# ============================================================================
# Scan chain: two SI connections swapped
# ============================================================================

def break_chain(arguments):
    modules, text = netlist.read(arguments.netlist)
    design = netlist.top(modules)
    registers = []
    with open(arguments.chains) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == str(arguments.chain):
                registers.append(fields[2].replace("\\", ""))
    if len(registers) < 8:
        sys.exit("chain %d has %d registers, too few to break" % (arguments.chain, len(registers)))

    # The registers from the first to just before the second drop out of
    # the chain into a loop of their own, so the chain gets shorter.
    first_position = len(registers) // 3
    second_position = 2 * len(registers) // 3
    first = registers[first_position]
    second = registers[second_position]
    instances = {instance.name.replace("\\", ""): instance for instance in design.instances}
    if first not in instances or second not in instances:
        sys.exit("chain %d: %s or %s is not in the netlist" % (arguments.chain, first, second))
    one, other = instances[first], instances[second]
    edits = [(one, replace_pin(text, one, "SI", other.pins["SI"])),
             (other, replace_pin(text, other, "SI", one.pins["SI"]))]
    remaining = len(registers) - (second_position - first_position)
    rewrite(text, edits, arguments.out, "chain %d shifts as %d registers, the listing has %d" %
            (arguments.chain, remaining, len(registers)))
    print("chain %d: SI of %s and %s swapped, %d registers leave the chain" %
          (arguments.chain, first, second, second_position - first_position))


# ============================================================================
# Reset: a port register that loads its own output
# ============================================================================

def driver(modules, module, net):
    """The assignment or instance pin that drives a net of a module."""
    for left, right in module.assigns:
        if left == net:
            return right, None
    for instance in module.instances:
        for pin, expression in instance.pins.items():
            if netlist.plain(expression) != net:
                continue
            if instance.cell in modules:
                if modules[instance.cell].direction.get(pin) == "output":
                    return instance, pin
            elif pin in OUTPUT_PINS:
                return instance, pin
    return None, None


def port_register(modules, port):
    """The register behind a top-level output, through buffers and hierarchy."""
    module = netlist.top(modules)
    net = port
    path = []
    for _ in range(100):
        source, pin = driver(modules, module, net)
        if source is None:
            sys.exit("%s: nothing drives %s in %s" % (port, net, module.name))
        if isinstance(source, str):
            net = netlist.plain(source)
        elif source.cell in modules:
            path.append(source.name)
            module = modules[source.cell]
            net = pin
        elif THROUGH.match(source.cell):
            net = netlist.plain(source.pins["A"])
        elif REGISTER.match(source.cell):
            return module, source, path
        else:
            sys.exit("%s is driven by %s, a %s" % (port, source.name, source.cell))
    sys.exit("%s: no register found" % port)


def break_reset(arguments):
    modules, text = netlist.read(arguments.netlist)
    module, register, path = port_register(modules, arguments.port)
    edit = replace_pin(text, register, "D", register.pins["QN"])
    rewrite(text, [(register, edit)], arguments.out, "%s is x" % arguments.port)
    print("%s: register %s now loads its own QN, so it has no reset" %
          (arguments.port, "/".join(path + [register.name])))


# ============================================================================
# Test enable: one bank group's clock gate tied off
# ============================================================================

def break_test_enable(arguments):
    modules, text = netlist.read(arguments.netlist)
    design = netlist.top(modules)
    prefix = "group[%d]." % arguments.group
    gates = [instance for instance in design.instances
             if instance.cell.startswith("ICG") and instance.name.replace("\\", "").startswith(prefix)]
    if len(gates) != 1:
        sys.exit("group %d has %d clock gates in the netlist, not one" % (arguments.group, len(gates)))
    # The group's gated chains hold its registers alone. Chains on the free
    # clock also pass through the group's notice and grant registers.
    inside = {}
    with open(arguments.chains) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3:
                chain = int(fields[0])
                inside[chain] = inside.get(chain, True) and fields[2].replace("\\", "").startswith(prefix)
    chains = {chain for chain, alone in inside.items() if alone}
    if not chains:
        sys.exit("no chain runs through group %d alone" % arguments.group)
    gate = gates[0]
    rewrite(text, [(gate, replace_pin(text, gate, "SE", "1'b0"))], arguments.out,
            "chain %d:" % min(chains))
    print("group %d: SE of %s tied to 0, so its gated clock follows the functional enable in shift;"
          " chains %s run on it" % (arguments.group, gate.name, " ".join(str(chain) for chain in sorted(chains))))


# ============================================================================
# Chain count: the flop with an asynchronous clear left off its chain
# ============================================================================

def scan_input(instances, name):
    """The instance and pin that a chain link drives for a register."""
    register = instances[name]
    if register.cell.startswith("SDFH"):
        return register, "SI"
    mux = instances.get(name + "_scan_mux")
    if mux is None:
        sys.exit("%s has no scan multiplexer" % name)
    return mux, "A2"


def break_count(arguments):
    modules, text = netlist.read(arguments.netlist)
    design = netlist.top(modules)
    instances = {instance.name.replace("\\", ""): instance for instance in design.instances}
    listing = []
    with open(arguments.chains) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3:
                listing.append((int(fields[0]), fields[2].replace("\\", ""), fields[2]))
    flops = [name for _, name, _ in listing
             if name in instances and instances[name].cell.startswith("DFFASRHQN")]
    if not flops:
        sys.exit("no flop with an asynchronous clear or set is on a chain")
    name = flops[0]
    flop = instances[name]
    mux, _ = scan_input(instances, name)

    # As before the multiplexer: D from the logic again, and the link that
    # reached the multiplexer goes on to the next register of the chain.
    index = [listed for _, listed, _ in listing].index(name)
    chain = listing[index][0]
    if index + 1 == len(listing) or listing[index + 1][0] != chain:
        sys.exit("%s ends chain %d, so no register follows it" % (name, chain))
    following, pin = scan_input(instances, listing[index + 1][1])
    edits = [(flop, replace_pin(text, flop, "D", mux.pins["B2"])),
             (mux, ""),
             (following, replace_pin(text, following, pin, mux.pins["A2"]))]

    # The listing loses the flop, as the stitch would have written it
    kept = [entry for entry in listing if entry[1] != name]
    positions = {}
    os.makedirs(os.path.dirname(os.path.abspath(arguments.chains_out)), exist_ok=True)
    with open(arguments.chains_out, "w") as handle:
        for number, _, written in kept:
            handle.write("%d %d %s\n" % (number, positions.get(number, 0), written))
            positions[number] = positions.get(number, 0) + 1

    rewrite(text, edits, arguments.out, "on chains {:,}, off: {}".format(len(kept), name))
    print("chain %d: %s loses %s and takes D from its logic, and %s takes the link before it" %
          (chain, name, mux.name, following.name))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="fault", required=True)
    chain = commands.add_parser("chain", help="swap the SI pins of two registers of one chain")
    chain.add_argument("--chains", required=True, help="chain listing")
    chain.add_argument("--chain", type=int, default=5)
    reset = commands.add_parser("reset", help="take the reset off the register behind a port")
    reset.add_argument("--port", default="in_ready")
    test_enable = commands.add_parser("test-enable", help="tie off the test enable of one group's clock gate")
    test_enable.add_argument("--chains", required=True, help="chain listing")
    test_enable.add_argument("--group", type=int, default=0)
    count = commands.add_parser("count", help="take the flop with an asynchronous clear off its chain")
    count.add_argument("--chains", required=True, help="chain listing")
    count.add_argument("--chains-out", required=True, help="chain listing without the flop")
    for command in (chain, reset, test_enable, count):
        command.add_argument("--netlist", required=True)
        command.add_argument("--out", required=True, help="broken copy")
    arguments = parser.parse_args()
    for path in (arguments.netlist, getattr(arguments, "chains", None)):
        if path and not os.path.isfile(path):
            sys.exit("%s does not exist" % path)
    if arguments.fault == "chain":
        break_chain(arguments)
    elif arguments.fault == "test-enable":
        break_test_enable(arguments)
    elif arguments.fault == "count":
        break_count(arguments)
    else:
        break_reset(arguments)


if __name__ == "__main__":
    main()
