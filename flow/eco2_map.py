#!/usr/bin/env python3
"""Mapping of the RING_STATUS flag and the revision 1.3 ID onto spare cells.

Usage: eco2_map.py START.v START.def NEW.v PATCH.tsv FINDINGS.rpt MAPPING.rpt LIBERTY...

The start netlist is the ECO 1 layout's, the new one the synthesis of the RTL with both patches. Nets are recognised
by random simulation of both netlists from the same register values, and the mapping is proved on the patched cones
before the patch is written.
"""

import math
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco1_patch as base  # noqa: E402

CLUSTERS = ("regport", "crossbar")
PORTS = 8
RING_STATUS = 0b01110
FLAG_BIT = 27
DONE_PHASE = 4

# Logic functions and the spare cells that can take them. A pin named None stays on its tie-low net.
FORMS = {
    "nand2": [("NAND2", {"A": 0, "B": 1}), ("AOI21", {"A1": 0, "A2": 1, "B": None}),
              ("OAI21", {"A1": 0, "B": 1, "A2": None})],
    "nor2": [("NOR2", {"A": 0, "B": 1}), ("AOI21", {"A1": 0, "A2": 0, "B": 1})],
    "inv": [("INV", {"A": 0}), ("NAND2", {"A": 0, "B": 0}), ("NOR2", {"A": 0, "B": 0})],
    "oai21": [("OAI21", {"A1": 0, "A2": 1, "B": 2})],
    "xor2": [("XOR2", {"A": 0, "B": 1})],
}


def fail(message):
    raise SystemExit(f"eco2_map: {message}")


def main():
    start_path, def_path, new_path, patch_path, findings_path, mapping_path = sys.argv[1:7]
    libraries = sys.argv[7:]
    cells = base.read_liberty(libraries)
    base.LIBERTY_PATHS.extend(path for path in libraries if "fakeram" not in path and "fakeregfile" not in path)
    start = base.Netlist(start_path, cells)
    new = base.Netlist(new_path, cells)
    locations = base.read_locations(def_path)
    start_values = start.simulate(base.source_values)
    new_values = new.simulate(base.source_values)
    mask = base.MASK

    def register(prefix):
        found = [name for name in start.instances if name.split("$")[0] == prefix]
        if len(found) != 1:
            fail(f"{len(found)} registers named {prefix} in the start netlist")
        return found[0]

    def state(prefix):
        return base.source_values(register(prefix))

    def place(net):
        driver = start.driver.get(net)
        return locations.get(driver[0]) if driver else None

    def micron(point):
        return f"({point[0] / 1000:.2f}, {point[1] / 1000:.2f})" if point else "(no place)"

    # ENDPOINTS OF THE CHANGE
    # A register whose inputs reach it through a redundant gate in one netlist differs in support alone. Only a
    # differing function is an endpoint here; the equivalence proofs judge the whole netlist.
    endpoints = []
    for name, pin, net in base.changed_endpoints(start, new, start_values, new_values):
        start_net = start.instances[name][1][pin] if name else pin
        if start_values.get(start_net) != new_values.get(net):
            endpoints.append((name, pin, net))
        else:
            print(f"eco2_map: {name or pin} {pin if name else ''} differs in its support alone")
    flag_register = register(f"u_cdc.core_resp_rdata[{FLAG_BIT}]")
    fabric_register = register(f"u_regs.core_rdata[{FLAG_BIT}]")
    expected = {(flag_register, "D"), (None, "hrdata[0]")}
    found = {(name, pin) for name, pin, net in endpoints}
    if found != expected:
        fail(f"the change reaches {sorted(found, key=str)}, not the flag register's D pin and hrdata[0] alone")

    # NAMES OF REGISTER STATES
    # Every net whose function is one register's output, either polarity, is named after that register.
    known = {}
    for name in start.instances:
        if start.kind(name) == "register":
            value = base.source_values(name)
            known.setdefault(value, f"{name.split('$')[0]}")
            known.setdefault(value ^ mask, f"not {name.split('$')[0]}")
    enable = state("u_cdc.core_req_seen") ^ state("u_cdc.core_ack_toggle")
    known[enable] = "response load enable (core_req_seen differs from core_ack_toggle)"
    known[enable ^ mask] = "response hold (not the load enable)"

    def describe(net):
        return known.get(start_values.get(net), "logic")

    # FIRST STEP
    lines = []
    for name in (flag_register, fabric_register):
        master, pins = start.instances[name]
        driver = start.driver.get(pins["D"])
        lines.append(f"register {name.split('$')[0]}")
        lines.append(f"  present: yes, instance {name}, cell {master}, at {micron(locations.get(name))} um")
        lines.append(f"  clock: {pins.get('CLK')}, driven by "
                     f"{start.instances[start.driver[pins['CLK']][0]][0] if pins.get('CLK') in start.driver else 'nothing'}")
        lines.append(f"  scan: SI {pins.get('SI')}, SE {pins.get('SE')}")
        if driver is None:
            lines.append(f"  D: {pins['D']}, with no driver")
        else:
            gate_master, gate_pins = start.instances[driver[0]]
            inputs = ", ".join(f"{pin} {net} ({describe(net)})" for pin, net in sorted(gate_pins.items())
                               if base.direction_of(cells, gate_master, pin) != "output")
            lines.append(f"  D: {pins['D']}, driven by {driver[0]} ({gate_master}) from {inputs}")
        own = base.source_values(name)
        if name == flag_register:
            holds = start_values.get(pins["D"]) == own & (enable ^ mask)
            lines.append("  load enable: " + ("no clock gate; the D input takes the register's own output while "
                                              "core_req_seen equals core_ack_toggle and 0 (cmd_rdata[27]) when they "
                                              "differ, so D = Q and not enable" if holds else
                                              "not the expected hold path"))
            if not holds:
                fail(f"the D input of {name} is not Q and not the load enable")
        else:
            loads = start_values.get(pins["D"]) != own
            support = base.support_names(start.support_of.get(pins["D"], 0))
            lines.append("  load enable: no clock gate; an AND-OR gate on the D input selects the response register "
                         f"when phase is WAIT and done is set (support {len(support)} registers, "
                         f"{'the response register among them' if flag_register in support else 'without the response register'})")
            if flag_register not in support or not loads:
                fail(f"{name} does not load the response register")
        lines.append("")
    hrdata = f"hrdata[{FLAG_BIT}]"
    support = base.support_names(start.support_of.get(hrdata, 0))
    same = start_values.get(hrdata) == new_values.get(hrdata)
    lines.append(f"output {hrdata}: reads {fabric_register.split('$')[0]} "
                 f"({'in its support' if fabric_register in support else 'not in its support'}), and its function "
                 f"{'equals' if same else 'differs from'} the new synthesis's, so the fabric side needs no change for "
                 f"bit {FLAG_BIT}")
    if fabric_register not in support or not same:
        fail(f"{hrdata} does not carry the fabric register")
    lines.append(f"endpoints of the change: {flag_register.split('$')[0]} D and hrdata[0]")
    with open(findings_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # TAPS
    by_signature = defaultdict(list)
    for net, value in start_values.items():
        if value in (0, mask) or net.startswith("spare_low") or start.driver.get(net) is None:
            continue
        if start.kind(start.driver[net][0]) == "macro":
            continue
        by_signature[value].append(net)
    taps = []

    # A tap must also reach no register beyond those of its function: a net that equals a flag only where another
    # term masks the difference (inside the clear logic, say) would put that logic on the new path.
    def tap(value, near, meaning, sources):
        support = 0
        for name in sources:
            support |= base.source_bit(name)
        candidates = [net for net in by_signature.get(value, [])
                      if place(net) is not None and start.support_of.get(net) == support]
        if not candidates:
            return None

        # A register's own output counts double: its single drive would carry the new wire's slew, and its other
        # loads would see it.
        def cost(net):
            distance = abs(place(net)[0] - near[0]) + abs(place(net)[1] - near[1])
            return distance * (2 if start.kind(start.driver[net][0]) == "register" else 1)

        chosen = min(candidates, key=cost)
        taps.append((chosen, meaning))
        return chosen

    # SPARES
    spares = {}
    for name, (master, pins) in start.instances.items():
        parts = name.split("_")
        if name.startswith("spare_") and not name.startswith("spare_tie_") and parts[1] in CLUSTERS:
            outputs = [pin for pin in pins if base.direction_of(cells, master, pin) == "output"]
            if any(pins.get(pin) for pin in outputs):
                continue
            spares[name] = (parts[1], master, locations[name])
    used = []
    patch = []
    created = [0]

    def new_net():
        name = f"eco2_net_{created[0]}"
        created[0] += 1
        patch.append(("net", name))
        return name

    def gate(function, inputs, near, role, output=None):
        for cluster in CLUSTERS:
            for kind, pins in FORMS[function]:
                free = [name for name, (where, master, point) in spares.items()
                        if where == cluster and master.startswith(kind + "x") and name not in used]
                if not free:
                    continue
                chosen = min(free, key=lambda name: abs(spares[name][2][0] - near[0]) +
                             abs(spares[name][2][1] - near[1]))
                used.append(chosen)
                master, spare_pins = start.instances[chosen]
                for pin, index in pins.items():
                    if index is None:
                        continue
                    patch.append(("rewire", chosen, pin, spare_pins[pin], inputs[index]))
                output = output or new_net()
                patch.append(("connect", chosen, "Y", output))
                mapping.append((chosen, master, cluster, spares[chosen][2], role,
                                ", ".join(f"{pin} {inputs[index]}" for pin, index in pins.items() if index is not None),
                                output))
                return output, spares[chosen][2]
        fail(f"no spare left for a {function} ({role})")

    mapping = []

    def middle(*points):
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    # FLAG SELECTION
    # Each port's term is NOR(not (RING_STATUS decode and port select), not flag); the eight terms are ORed by a
    # NOR-NAND-NOR tree into not M, and the register then loads M with the load enable and holds otherwise:
    # D = OAI21(not enable, not M, not old D) = old D or (enable and M).
    address_registers = [register(f"u_cdc.fab_cmd_addr[{bit}]") for bit in range(8)]
    address = [base.source_values(name) for name in address_registers]
    status = mask
    for bit in range(3, 8):
        status &= address[bit] if RING_STATUS >> (bit - 3) & 1 else address[bit] ^ mask
    flag_pins = start.instances[flag_register][1]
    flag_place = locations[flag_register]
    cluster_centre = middle(*[point for where, master, point in spares.values() if where == CLUSTERS[0]])
    terms = []
    for port in range(PORTS):
        select = status
        for bit in range(3):
            select &= address[bit] if port >> bit & 1 else address[bit] ^ mask
        flag = state(f"g_port[{port}].u_decompressor.format_error")
        select_net = tap(select ^ mask, cluster_centre, f"not (RING_STATUS decode and port {port})", address_registers)
        if select_net is None:
            fail(f"no net carries the negated RING_STATUS select of port {port}")
        near = place(select_net)
        flag_register_of_port = [register(f"g_port[{port}].u_decompressor.format_error")]
        flag_net = tap(flag ^ mask, near, f"not format_error of port {port}", flag_register_of_port)
        if flag_net is None:
            positive = tap(flag, near, f"format_error of port {port}", flag_register_of_port)
            if positive is None:
                fail(f"no net carries the format error flag of port {port}")
            flag_net, _ = gate("inv", [positive], place(positive), f"not format_error of port {port}")
        terms.append(gate("nor2", [select_net, flag_net], middle(near, place(flag_net) or near),
                          f"port {port} term"))
    pairs = [gate("nor2", [terms[index][0], terms[index + 1][0]], middle(terms[index][1], terms[index + 1][1]),
                  f"not terms {index} or {index + 1}") for index in range(0, PORTS, 2)]
    halves = [gate("nand2", [pairs[index][0], pairs[index + 1][0]], middle(pairs[index][1], pairs[index + 1][1]),
                   f"terms {2 * index} to {2 * index + 3}") for index in range(0, 4, 2)]
    selection = gate("nor2", [halves[0][0], halves[1][0]], middle(halves[0][1], halves[1][1]), "not M")
    old_d = flag_pins["D"]
    hold = tap(enable ^ mask, flag_place, "response hold (not the load enable)",
               [register("u_cdc.core_req_seen"), register("u_cdc.core_ack_toggle")])
    if hold is None:
        fail("no net carries the negated response load enable")
    old_inverse = gate("inv", [old_d], flag_place, "not old D")
    final = gate("oai21", [hold, selection[0], old_inverse[0]], middle(flag_place, selection[1]), "new D")
    patch.append(("rewire", flag_register, "D", old_d, final[0]))

    # ID TERM
    # The ID shows when no core response is shown and the word is 0 or 3 (the default of the word case), so hrdata[0]
    # gains bit 0 of the ID where not DONE and the two word bits are equal.
    word = [state(f"u_regs.access_word[{bit}]") for bit in range(2)]
    phase = [state(f"u_regs.phase[{bit}]") for bit in range(3)]
    done = mask
    for bit in range(3):
        done &= phase[bit] if DONE_PHASE >> bit & 1 else phase[bit] ^ mask
    buffer, buffer_pin = start.driver["hrdata[0]"]
    buffer_master, buffer_pins = start.instances[buffer]
    shown = buffer_pins["A"]
    near = locations[buffer]
    phase_registers = [register(f"u_regs.phase[{bit}]") for bit in range(3)]
    word_registers = [register(f"u_regs.access_word[{bit}]") for bit in range(2)]
    not_done = tap(done ^ mask, near, "not phase DONE", phase_registers)
    if not_done is None:
        fail("no net carries the DONE decode")
    equal = tap(word[0] ^ word[1] ^ mask, near, "access word bits equal", word_registers)
    if equal is None:
        differ = tap(word[0] ^ word[1], near, "access word bits differ", word_registers)
        if differ is None:
            word_nets = [tap(value, near, f"access_word[{bit}]", [word_registers[bit]]) for bit, value in enumerate(word)]
            if None in word_nets:
                fail("no net carries the access word")
            differ, point = gate("xor2", word_nets, middle(*[place(net) for net in word_nets]), "access word bits differ")
        else:
            point = place(differ)
        equal, point = gate("inv", [differ], point, "access word bits equal")
    else:
        point = place(equal)
    not_id = gate("nand2", [not_done, equal], middle(place(not_done), point), "not ID bit 0")
    inverter = start.driver.get(shown)
    if inverter and start.instances[inverter[0]][0].startswith("INV"):
        # The output buffer's input comes from an inverter: its input is the inverse that the NAND needs, and the
        # NAND takes over the buffer's net, leaving the inverter with no load.
        inverse = start.instances[inverter[0]][1]["A"]
        taps.append((inverse, "not the hrdata[0] value before the change"))
        patch.append(("disconnect", inverter[0], "Y", shown))
        gate("nand2", [inverse, not_id[0]], middle(place(inverse), not_id[1]), "hrdata[0] with the ID", shown)
        unloaded = [inverter[0]]
    else:
        inverse = gate("inv", [shown], near, "not the hrdata[0] value before the change")
        result = gate("nand2", [inverse[0], not_id[0]], middle(inverse[1], not_id[1]), "hrdata[0] with the ID")
        patch.append(("rewire", buffer, "A", shown, result[0]))
        unloaded = []

    rows = patch

    # CHECK OF THE PATCHED CONES
    patched = copy_netlist(start)
    for kind, *fields in rows:
        if kind == "net":
            continue
        if kind in ("rewire", "connect"):
            name, pin, *rest = fields
            patched.instances[name][1][pin] = rest[-1]
        elif kind == "disconnect":
            name, pin, net = fields
            patched.instances[name][1][pin] = None
    patched.rebuild_maps()
    patched_values = patched.simulate(base.source_values)
    # Signatures alone, since a tapped net can carry registers in its structural support that its function ignores.
    left = [(name, pin) for name, pin, net in endpoints
            if patched_values.get(patched.instances[name][1][pin] if name else pin) != new_values.get(net)]
    if left:
        fail(f"the patched netlist still differs at {left}")
    failing = base.formal_check(patched, new, endpoints, os.path.join(os.path.dirname(patch_path), "formal"))
    if failing:
        fail(f"the proof of the patched cones fails at {[endpoints[index][:2] for index in failing]}")
    print("eco2_map: the patched cones of the flag register and hrdata[0] are proved equal to the new synthesis")

    # PATCH
    with open(patch_path, "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")

    # MAPPING REPORT
    tie_nets = sorted({row[3] for row in rows if row[0] == "rewire" and row[3].startswith("spare_low")})
    tapped = sorted({net for net, meaning in taps})
    new_nets = [row[1] for row in rows if row[0] == "net"]
    changed = set(tie_nets) | set(tapped) | set(new_nets) | {old_d, shown}
    with open(mapping_path, "w") as handle:
        handle.write("Spare cells used\n")
        handle.write(f"  {'name':<22} {'master':<22} {'cluster':<9} {'x':>8} {'y':>8}  {'role':<40} inputs -> output\n")
        for name, master, cluster, point, role, inputs, output in mapping:
            handle.write(f"  {name:<22} {master:<22} {cluster:<9} {point[0] / 1000:8.3f} {point[1] / 1000:8.3f}  "
                         f"{role:<40} {inputs} -> {output}\n")
        handle.write("\nStart nets tapped\n")
        for net, meaning in sorted(set(taps)):
            driver = start.driver[net]
            handle.write(f"  {net:<24} {meaning:<48} driver {driver[0]} ({start.instances[driver[0]][0]}) at "
                         f"{micron(place(net))}, {len(start.loads.get(net, []))} loads before\n")
        handle.write("\nStart pins rewired\n")
        for row in rows:
            if row[0] in ("rewire", "disconnect") and not row[1].startswith("spare_"):
                handle.write(f"  {' '.join(row)}\n")
        handle.write("\nStart cells left without a load, in place with their inputs connected\n")
        for name in unloaded:
            handle.write(f"  {name} ({start.instances[name][0]}) at {micron(locations[name])}\n")
        handle.write(f"\nNets whose pins change: {len(changed)} ({len(new_nets)} new, {len(tie_nets)} tie nets, "
                     f"{len(tapped)} tapped, {len(changed) - len(new_nets) - len(tie_nets) - len(tapped)} "
                     f"start nets rewired)\n")
        handle.write(f"Spare cells used: {len(used)}\n")

        # Every cluster, not only those that the mapping may draw on.
        handle.write("\nSpares by cluster, used and left\n")
        everything = defaultdict(lambda: defaultdict(int))
        for name, (master, pins) in start.instances.items():
            if name.startswith("spare_"):
                parts = name.split("_")
                cluster = parts[2] if parts[1] == "tie" else parts[1]
                kind = master.split("_")[0]
                everything[cluster][kind] += 1
        taken = defaultdict(lambda: defaultdict(int))
        for name in used:
            taken[spares[name][0]][start.instances[name][0].split("_")[0]] += 1
        kinds = sorted({kind for counts in everything.values() for kind in counts})
        handle.write(f"  {'cluster':<10}" + "".join(f"{kind:>13}" for kind in kinds) + f"{'used':>7}{'left':>7}\n")
        for cluster in sorted(everything):
            cells = "".join(f"{taken[cluster][kind]:>6} of {everything[cluster][kind]:<3}" for kind in kinds)
            count = sum(everything[cluster].values())
            handle.write(f"  {cluster:<10}{cells}{sum(taken[cluster].values()):>7}"
                         f"{count - sum(taken[cluster].values()):>7}\n")
        total = sum(sum(counts.values()) for counts in everything.values())
        handle.write(f"  {len(used)} used, {total - len(used)} left of {total} spare and tie cells\n")
    print(f"eco2_map: {len(used)} spare cells, {len(tapped)} tapped nets, {len(changed)} nets whose pins change")


def copy_netlist(netlist):
    clone = base.Netlist.__new__(base.Netlist)
    clone.inputs = list(netlist.inputs)
    clone.outputs = list(netlist.outputs)
    clone.cells = netlist.cells
    clone.instances = {name: (master, dict(pins)) for name, (master, pins) in netlist.instances.items()}
    clone.rebuild_maps()
    return clone


if __name__ == "__main__":
    main()
