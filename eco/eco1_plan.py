#!/usr/bin/env python3
"""Release 1.1 ECO plan"""

import argparse
import os
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_logic import Netlist, Simulator, read_liberty_functions  # noqa: E402

VECTORS = 8192
TAP_LIMIT_UM = float(os.environ.get("ECO_TAP_LIMIT_UM", "20"))
BUFFER_REACH_UM = float(os.environ.get("ECO_BUFFER_REACH_UM", "15"))
SPARE_PINS = {
    "inv": ("A",),
    "buf": ("A",),
    "nand2": ("A", "B"),
    "nor2": ("A", "B"),
    "aoi21": ("A1", "A2", "B"),
    "oai21": ("A1", "A2", "B"),
    "aoi22": ("A1", "A2", "B1", "B2"),
    "oai22": ("A1", "A2", "B1", "B2"),
    "ao22": ("A1", "A2", "B1", "B2"),
}

# Register map of the change
ADDRESSES = [0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x020, 0x024, 0x028, 0x02C, 0x030, 0x034,
             0x040, 0x044, 0x048, 0x04C, 0x050, 0x054, 0x400, 0x800, 0xC00]
ADDR_CAP = 0x000
ADDR_SOLVER_WORST = 0x00C
COUNTERS = [
    ("peaks1", 0x040, ["u_pool.peaks1_add[0]", "u_pool.peaks1_add[1]", "u_pool.peaks1_add[2]"]),
    ("peaks2", 0x044, ["u_pool.peaks2_add[0]", "u_pool.peaks2_add[1]", "u_pool.peaks2_add[2]"]),
    ("dropped", 0x048, ["u_pool.dropped_add[0]", "u_pool.dropped_add[1]", "u_pool.dropped_add[2]"]),
    ("cadence", 0x04C, ["u_input.cadence_event"]),
    ("realign", 0x050, ["u_input.flush"]),
    ("sat", 0x054, None),
]
SATURATION_SOURCES = ["u_dl1.sat_add[0]", "u_dl1.sat_add[1]", "u_dl2.sat_add[0]", "u_dl2.sat_add[1]"]
RELEASE_BITS = [24]


def read_def_positions(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    positions = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        positions[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return positions


class Plan:
    def __init__(self, netlist, simulator, positions):
        self.netlist = netlist
        self.simulator = simulator
        self.positions = positions
        self.mask = simulator.mask
        self.registers = netlist.registers()
        self.rng = random.Random(11)
        self.stimulus = self.make_stimulus()
        evaluate = simulator.run(self.stimulus)
        nets = set()
        for cell, pins in netlist.instances.values():
            nets.update(pins.values())
        nets.discard("")
        self.values = {net: evaluate(net) for net in sorted(nets)}
        self.by_value = {}
        for net, value in self.values.items():
            if net.startswith("spare_") or "_dsp_clk" in net or "_pclk" in net:
                continue
            self.by_value.setdefault(value, []).append(net)
        self.fanout = {}
        for cell, pins in netlist.instances.values():
            for pin, net in pins.items():
                if net not in simulator.drivers or simulator.drivers[net][1] != pin:
                    self.fanout[net] = self.fanout.get(net, 0) + 1
        places = [place for name, place in positions.items() if name.startswith("u_regs.")]
        self.centre = (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))
        self.gates = []
        self.spares = self.find_spares()
        self.used = set()
        self.built = {}
        self.rewired = []

    # Stimulus
    def biased(self, probability):
        value = 0
        for bit in range(VECTORS):
            if self.rng.random() < probability:
                value |= 1 << bit
        return value

    def make_stimulus(self):
        picks = [self.rng.choice(ADDRESSES) if self.rng.random() < 0.75 else self.rng.getrandbits(12)
                 for _ in range(VECTORS)]
        stimulus = {}
        for bit in range(2, 12):
            value = 0
            for index, address in enumerate(picks):
                if (address >> bit) & 1:
                    value |= 1 << index
            stimulus[f"u_apb.bus_addr[{bit}]"] = value
        stimulus["u_apb.bus_req"] = self.biased(0.7)
        stimulus["u_apb.bus_write"] = self.biased(0.5)
        stimulus["u_reset_sync.rst_n"] = self.biased(0.8)
        stimulus["u_regs.table_read"] = self.biased(0.3)
        stimulus["u_solver.solve_done"] = self.biased(0.5)
        return stimulus

    def q(self, register):
        if register not in self.registers:
            raise SystemExit(f"Error: register {register} is not in the netlist")
        if register in self.stimulus:
            return self.stimulus[register]
        return self.simulator.source_value(register)

    def hit(self, address):
        value = self.mask
        for bit in range(2, 12):
            line = self.q(f"u_apb.bus_addr[{bit}]")
            value &= line if (address >> bit) & 1 else ~line
        return value & self.mask

    # Nets found by their function
    def find(self, value, label, required=True):
        """Return (net, polarity) of a net equal to value (True) or to its complement (False)."""
        value &= self.mask
        for polarity, wanted in ((True, value), (False, ~value & self.mask)):
            candidates = self.by_value.get(wanted, [])
            if candidates:
                net = min(candidates, key=self.cost)
                print(f"eco1_plan: {label}: {'' if polarity else 'complement '}found on {net}")
                return net, polarity
        if required:
            raise SystemExit(f"Error: no net carries {label} or its complement")
        return None, None

    def cost(self, net):
        """Prefer the net driven nearest the register file, then the one with the fewest loads."""
        driver = self.simulator.drivers.get(net)
        if net.startswith("eco1_"):
            return (0.0, 0, net)
        if driver is None or driver[0] not in self.positions:
            return (1e9, self.fanout.get(net, 0), net)
        place = self.positions[driver[0]]
        distance = abs(place[0] - self.centre[0]) + abs(place[1] - self.centre[1])
        return (round(distance, 1), self.fanout.get(net, 0), net)

    def find_true(self, value, label):
        """Return a net equal to value, adding an inverter when only the complement exists."""
        net, polarity = self.find(value, label)
        if polarity:
            return net
        return self.gate("inv", label, [net], value)

    # Patch gates
    def gate(self, kind, label, inputs, value):
        name = f"eco1_{label}"
        if name in self.built:
            return self.built[name]
        self.gates.append({"kind": kind, "net": name, "inputs": inputs, "value": value & self.mask, "spare": None})
        self.built[name] = name
        self.values[name] = value & self.mask
        self.by_value.setdefault(value & self.mask, []).append(name)
        return name

    def term(self, register, index, enable, enable_label, event, event_label):
        """D becomes D or (enable and event), built from spares near the register."""
        instance = self.register_instance(register)
        old = self.netlist.instances[instance][1]["D"]
        old_value = self.values[old]
        true_event, event_polarity = self.find(event, event_label)
        label = f"{register.split('.')[-1].replace('[', '_').replace(']', '')}"
        if event_polarity:
            self.gate("ao22", f"{label}_d", [enable, true_event, old, old], old_value | (self.values[enable] & event))
        else:
            inverse_enable = self.gate("inv", f"{enable_label}_n", [enable], ~self.values[enable])
            inverse_old = self.gate("inv", f"{label}_old_n", [old], ~old_value)
            self.gate("oai21", f"{label}_d", [inverse_enable, true_event, inverse_old],
                      old_value | (self.values[enable] & event))
        self.rewired.append((instance, f"eco1_{label}_d", old))

    def register_instance(self, register):
        if register not in self.registers:
            raise SystemExit(f"Error: register {register} is not in the netlist")
        return self.registers[register]

    # The change
    def build(self):
        reset = self.q("u_reset_sync.rst_n")
        write = self.q("u_apb.bus_req") & self.q("u_apb.bus_write")
        reset_net = self.find_true(reset, "reset")
        inverse_reset, _ = self.find(~reset, "inverse reset")
        if self.values[inverse_reset] != ~reset & self.mask:
            inverse_reset = self.gate("inv", "reset_n", [reset_net], ~reset)

        # Counters load the cycle's events on a clearing write
        for name, address, sources in COUNTERS:
            clear = write & self.hit(address) & reset
            keep, polarity = self.find(~(clear | ~reset), f"{name} kept, neither cleared nor reset")
            if not polarity:
                keep = self.gate("inv", f"{name}_keep", [keep], ~(clear | ~reset))
            enable = self.gate("nor2", f"{name}_clear", [keep, inverse_reset], clear)
            if sources is None:
                events = self.saturation_events()
            else:
                events = [self.q(source) for source in sources]
            for index, event in enumerate(events):
                self.term(f"u_regs.count_{name}[{index}]", index, enable, f"{name}_clear", event,
                          f"{name} event bit {index}")

        # SOLVER_WORST loads the latency delivered in the clearing cycle
        clear = write & self.hit(ADDR_SOLVER_WORST)
        clear_net = self.find_true(clear, "SOLVER_WORST write")
        done = self.q("u_solver.solve_done")
        not_done, polarity = self.find(~done, "no delivery")
        if not polarity:
            raise SystemExit("Error: expected the inverse of solve_done")
        partial = self.gate("nand2", "worst_clear_n", [clear_net, reset_net], ~(clear & reset))
        enable = self.gate("nor2", "worst_load", [partial, not_done], clear & reset & done)
        for index in range(8):
            self.term(f"u_regs.solver_worst[{index}]", index, enable, "worst_load",
                      self.q(f"u_solver.solve_cycles[{index}]"), f"solve_cycles[{index}]")

        # CAP's release field
        read = (self.q("u_apb.bus_req") & ~self.q("u_apb.bus_write") & ~self.q("u_regs.table_read")
                & reset & self.hit(ADDR_CAP))
        hit_net = self.find_true(self.hit(ADDR_CAP), "CAP address")
        quiet_net, polarity = self.find(~self.q("u_regs.table_read") & ~self.q("u_apb.bus_write") & self.mask,
                                        "no table read and no write", required=False)
        if quiet_net is None:
            no_table, _ = self.find(~self.q("u_regs.table_read"), "no table read")
            no_write, _ = self.find(~self.q("u_apb.bus_write"), "no write")
            if self.values[no_table] != ~self.q("u_regs.table_read") & self.mask or \
                    self.values[no_write] != ~self.q("u_apb.bus_write") & self.mask:
                raise SystemExit("Error: expected the inverse of table_read and bus_write")
            quiet_net = self.gate("nand2", "cap_busy", [no_table, no_write],
                                  ~(~self.q("u_regs.table_read") & ~self.q("u_apb.bus_write")))
        elif polarity:
            quiet_net = self.gate("inv", "cap_busy", [quiet_net],
                                  ~(~self.q("u_regs.table_read") & ~self.q("u_apb.bus_write")))
        address_n = self.gate("nand2", "cap_hit_n", [hit_net, reset_net], ~(self.hit(ADDR_CAP) & reset))
        enable = self.gate("nor2", "cap_read", [address_n, quiet_net],
                           self.hit(ADDR_CAP) & reset & ~self.q("u_regs.table_read") & ~self.q("u_apb.bus_write"))
        for bit in RELEASE_BITS:
            self.term(f"u_regs.bus_rdata[{bit}]", bit, enable, "cap_read", self.q("u_apb.bus_req"), "bus_req")
        assert read == self.values[enable] & self.q("u_apb.bus_req")

    def saturation_events(self):
        """The cycle's saturated samples, as three bits, from nets that exist or gates built from spares."""
        a, b, c, d = [self.q(source) for source in SATURATION_SOURCES]
        total = [a ^ b ^ c ^ d, ((a & b) ^ (c & d)) | ((a ^ b) & (c ^ d)), a & b & c & d]
        found = [self.find(value, f"saturated samples bit {bit}", required=False)[0] for bit, value in enumerate(total)]
        if all(found):
            return total
        nets = {}
        for name, value in zip("abcd", (a, b, c, d)):
            nets[name] = self.find(~value, f"inverse of saturation source {name}")[0]
            if self.values[nets[name]] != ~value & self.mask:
                nets[name] = self.gate("inv", f"sat_{name}_n", [nets[name]], ~value)
        odd_three, polarity = self.find(~(a ^ c ^ d), "parity of three saturation sources", required=False)
        if odd_three is not None and polarity:
            # parity of all four from the existing parity of three
            either = self.gate("nor2", "sat_parity_nor", [odd_three, nets["b"]], ~(~(a ^ c ^ d) | ~b))
            self.gate("aoi21", "sat_parity", [odd_three, nets["b"], either], a ^ b ^ c ^ d)
        else:
            raise SystemExit("Error: no net carries the parity of three saturation sources")
        pair_cd, polarity = self.find(c ^ d, "parity of the second pair")
        if not polarity:
            raise SystemExit("Error: expected the parity of the second pair")
        both_ab = self.gate("nor2", "sat_both_ab", [nets["a"], nets["b"]], a & b)
        both_cd = self.gate("nor2", "sat_both_cd", [nets["c"], nets["d"]], c & d)
        pair_ab = self.gate("aoi21", "sat_pair_ab", [nets["a"], nets["b"], both_ab], a ^ b)
        mixed_n = self.gate("nand2", "sat_mixed_n", [pair_ab, pair_cd], ~((a ^ b) & (c ^ d)))
        neither = self.gate("nor2", "sat_neither", [both_ab, both_cd], ~((a & b) | (c & d)))
        two_up = self.gate("nand2", "sat_two_up", [neither, mixed_n], (a & b) | (c & d) | ((a ^ b) & (c ^ d)))
        all_n = self.gate("nand2", "sat_all_n", [both_ab, both_cd], ~(a & b & c & d))
        self.gate("nand2", "sat_two_n", [two_up, all_n], ~total[1])
        return total

    # Spares
    def find_spares(self):
        spares = {}
        for name, (cell, pins) in self.netlist.instances.items():
            match = re.match(r"spare_g(\d+)_([a-z0-9]+)_(\d+)$", name)
            if match and match.group(2) in SPARE_PINS:
                if name not in self.positions:
                    raise SystemExit(f"Error: spare {name} has no place in the DEF")
                spares[name] = (match.group(2), self.positions[name], cell)
        if not spares:
            raise SystemExit("Error: no spare cells found")
        return spares

    def driver_place(self, net):
        driver = self.simulator.drivers.get(net)
        if driver is None:
            return None
        return self.positions.get(driver[0])

    def anchor(self, gate):
        """Place for a gate: next to the register it feeds, or else amid the spares it drives and the drivers
        of the existing nets it reads."""
        registers = [self.positions[instance] for instance, new, old in self.rewired if new == gate["net"]]
        if registers:
            return registers[0]
        points = [self.spares[other["spare"]][1] for other in self.gates
                  if gate["net"] in other["inputs"] and other["spare"]]
        for net in sorted(set(gate["inputs"])):
            place = None if net.startswith("eco1_") else self.driver_place(net)
            if place is not None:
                points.append(place)
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    def nearest_spare(self, kind, point):
        best = None
        for name, (spare_kind, place, cell) in sorted(self.spares.items()):
            if spare_kind != kind or name in self.used:
                continue
            distance = abs(place[0] - point[0]) + abs(place[1] - point[1])
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            raise SystemExit(f"Error: no free spare {kind} left")
        self.used.add(best[1])
        return best

    def prune(self):
        """Drop built gates that nothing reads, where an existing net served instead."""
        while True:
            read = {new for instance, new, old in self.rewired}
            for gate in self.gates:
                read.update(gate["inputs"])
            unread = [gate for gate in self.gates if gate["net"] not in read]
            if not unread:
                return
            for gate in unread:
                print(f"eco1_plan: {gate['net']} is not needed")
                self.gates.remove(gate)

    def choose_spares(self):
        self.prune()

        # Place the gates next to the registers first, then each gate after the gates it drives
        finals = {new for instance, new, old in self.rewired}
        order = [gate for gate in self.gates if gate["net"] in finals]
        order += [gate for gate in reversed(self.gates) if gate["net"] not in finals]
        for gate in order:
            gate["distance"], gate["spare"] = self.nearest_spare(gate["kind"], self.anchor(gate))

        # Feed far taps of an existing net through a buffer next to its driver
        # A long branch on a weak driver, such as a flip-flop output, slows the paths that the net already carries.
        old_data = {old for instance, new, old in self.rewired}
        tapped = sorted({net for gate in self.gates for net in gate["inputs"]
                         if not net.startswith("eco1_") and net not in old_data})
        for net in tapped:
            place = self.driver_place(net)
            if place is None:
                continue
            users = [gate for gate in self.gates if net in gate["inputs"]]
            farthest = max(abs(self.spares[gate["spare"]][1][0] - place[0]) + abs(self.spares[gate["spare"]][1][1] - place[1])
                           for gate in users)
            if farthest <= TAP_LIMIT_UM:
                continue
            distance, spare = self.nearest_spare("buf", place)
            if distance > BUFFER_REACH_UM:
                self.used.discard(spare)
                continue
            buffer = "eco1_tap_" + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")
            self.gates.insert(0, {"kind": "buf", "net": buffer, "inputs": [net], "value": self.values[net],
                                  "spare": spare, "distance": distance})
            self.values[buffer] = self.values[net]
            for gate in users:
                gate["inputs"] = [buffer if source == net else source for source in gate["inputs"]]
            print(f"eco1_plan: {net} reaches its farthest spare {farthest:.1f} um away, buffered by {spare}")

    # Check
    def check(self, reference):
        """Simulate the patched netlist against the expected values and, if given, the reference netlist."""
        evaluate_values = dict(self.values)
        for gate in self.gates:
            kind = gate["kind"]
            inputs = [evaluate_values[net] for net in gate["inputs"]]
            result = {
                "inv": lambda x: ~x[0],
                "buf": lambda x: x[0],
                "nand2": lambda x: ~(x[0] & x[1]),
                "nor2": lambda x: ~(x[0] | x[1]),
                "aoi21": lambda x: ~((x[0] & x[1]) | x[2]),
                "oai21": lambda x: ~((x[0] | x[1]) & x[2]),
                "ao22": lambda x: (x[0] & x[1]) | (x[2] & x[3]),
            }[kind](inputs) & self.mask
            if result != gate["value"]:
                raise SystemExit(f"Error: patch gate {gate['net']} ({kind}) does not give its intended function")
            evaluate_values[gate["net"]] = result
        print(f"eco1_plan: {len(self.gates)} patch gates give their intended functions on {VECTORS} vectors")
        if reference is None:
            return
        changed = {instance: new for instance, new, old in self.rewired}
        reference_evaluate = self.simulator_reference.run(self.stimulus)
        reference_registers = reference.registers()
        compared = 0
        differ = []
        for register, instance in sorted(self.registers.items()):
            if register not in reference_registers:
                continue
            net = changed.get(instance, self.netlist.instances[instance][1]["D"])
            reference_net = reference.instances[reference_registers[register]][1]["D"]
            compared += 1
            if evaluate_values[net] != reference_evaluate(reference_net):
                differ.append(register)
        print(f"eco1_plan: {compared} registers compared with the synthesized patched RTL, {len(differ)} differ")
        for register in differ[:20]:
            print(f"eco1_plan:   differs: {register}")
        self.differ = differ

    # Output
    def write(self, folder):
        def plain(net):
            return net.lstrip("\\")

        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "plan.tcl", "w") as out:
            out.write("# Generated by eco/eco1_plan.py from the routed netlist of release 1.0; do not edit.\n\n")
            out.write("# Spare, its new output net and its input nets\n")
            out.write("set eco_gates {\n")
            for gate in self.gates:
                pins = SPARE_PINS[gate["kind"]]
                inputs = " ".join(f"{{{pin} {{{plain(net)}}}}}" for pin, net in zip(pins, gate["inputs"]))
                out.write(f"    {{{gate['spare']} {gate['net']} {{{inputs}}}}}\n")
            out.write("}\n\n# Register, its new data net and the net it leaves\n")
            out.write("set eco_registers {\n")
            for instance, new, old in self.rewired:
                out.write(f"    {{{{{instance}}} {new} {{{plain(old)}}}}}\n")
            out.write("}\n")
        with open(folder / "spares_used.rpt", "w") as out:
            out.write(f"{'spare':<24} {'cell':<22} {'x_um':>8} {'y_um':>8} {'from_um':>8}  drives\n")
            for gate in sorted(self.gates, key=lambda gate: gate["spare"]):
                kind, place, cell = self.spares[gate["spare"]]
                out.write(f"{gate['spare']:<24} {cell:<22} {place[0]:8.2f} {place[1]:8.2f} "
                          f"{gate['distance']:8.1f}  {gate['net']}\n")
        left = {}
        for name, (kind, place, cell) in self.spares.items():
            if name not in self.used:
                left[kind] = left.get(kind, 0) + 1
        with open(folder / "spares_left.rpt", "w") as out:
            out.write("kind count\n")
            for kind in sorted(left):
                out.write(f"{kind} {left[kind]}\n")
        print(f"eco1_plan: {len(self.gates)} spares used, {len(self.rewired)} registers rewired, "
              f"plan in {folder / 'plan.tcl'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of release 1.0")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of release 1.0")
    parser.add_argument("--reference", help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    print("eco1_plan: reading the libraries and the netlist")
    functions = read_liberty_functions(args.liberty)
    netlist = Netlist(args.netlist)
    positions = read_def_positions(args.def_file)
    simulator = Simulator(netlist, functions, VECTORS)

    print(f"eco1_plan: simulating {len(netlist.instances)} instances on {VECTORS} vectors")
    plan = Plan(netlist, simulator, positions)
    plan.build()
    plan.choose_spares()
    reference = None
    if args.reference:
        reference = Netlist(args.reference)
        plan.simulator_reference = Simulator(reference, functions, VECTORS)
    plan.check(reference)
    plan.write(args.out)
    if reference is not None and plan.differ:
        raise SystemExit(f"Error: {len(plan.differ)} registers differ from the synthesized patched RTL")


if __name__ == "__main__":
    main()
