#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys

from verilog_netlist import Connectivity, NetlistError, read_modules

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICGx")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


class ChainError(Exception):
    pass


def bit_index(bit):
    return int(bit[bit.index("[") + 1:-1])


class Level:
    def __init__(self, module, masters, blocks):
        self.module = module
        self.net = Connectivity(module, masters)
        self.blocks = blocks

    def through_buffers(self, net, path):
        inverted = 0
        for step in range(10000):
            if net.startswith("const:"):
                raise ChainError("tied to %s (%s)" % (net[6:], path))
            driver = self.net.driver.get(net)
            if driver is None:
                raise ChainError("net %s has no driver (%s)" % (net, path))
            if driver[0] == "port":
                return driver, inverted
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = driver[1]
            master = self.net.masters[instance]
            if BUFFER.match(master):
                net = self.net.pins[instance]["A"]
            elif INVERTER.match(master):
                net = self.net.pins[instance]["A"]
                inverted ^= 1
            else:
                return driver, inverted
        raise ChainError("buffer loop at %s" % net)

    def port_of(self, net, what):
        driver, inverted = self.through_buffers(net, what)
        if driver[0] != "port" or inverted:
            raise ChainError("%s is driven by %s, not by a port" % (what, driver[1]))
        return driver[1]

    def clock_of(self, instance, pin):
        net = self.net.pins[instance][pin]
        for depth in range(64):
            driver, inverted = self.through_buffers(net, "clock of %s" % instance)
            if driver[0] == "port":
                return driver[1] + ("~" if inverted else "")
            gate = driver[1]
            master = self.net.masters[gate]
            if CLOCK_GATE.match(master):
                net = self.net.pins[gate]["CLK"]
                continue
            raise ChainError("clock of %s passes %s (%s)" % (instance, gate, master))
        raise ChainError("clock of %s is too deep" % instance)

    def chain_from(self, out_bit):
        elements = []
        inverted = 0
        seen = set()
        net = out_bit
        where = out_bit
        while True:
            driver, through = self.through_buffers(net, "chain to %s, after %s" % (out_bit, where))
            inverted ^= through
            if driver[0] == "port":
                return driver[1], elements, inverted
            instance, pin = driver[1], driver[2]
            master = self.net.masters[instance]
            if instance in seen:
                raise ChainError("chain to %s loops at %s" % (out_bit, instance))
            seen.add(instance)
            if SCAN_FLOP.match(master) and pin == "QN":
                elements.append({"flop": instance})
                inverted ^= 1
                net = self.net.pins[instance]["SI"]
                where = instance
            elif master in self.blocks and pin.startswith("scan_out["):
                summary = self.blocks[master]["chains"].get(bit_index(pin))
                if summary is None:
                    raise ChainError("%s of %s has no chain" % (pin, instance))
                elements.append({"block": instance, "chain": summary["index"], "length": summary["length"]})
                inverted ^= summary["inverted"]
                net = self.net.pins[instance]["scan_in[%d]" % summary["head"]]
                where = "%s.%s" % (instance, pin)
            else:
                raise ChainError("chain to %s passes %s (%s pin %s), after %s"
                                 % (out_bit, instance, master, pin, where))


def summarize(level, scan_in, scan_out, scan_enable, test_mode, clocks, kept):
    module = level.module
    errors = []
    if scan_in not in module.ports or scan_out not in module.ports:
        raise ChainError("%s has no %s or %s port" % (module.name, scan_in, scan_out))
    outputs = module.port_bits(scan_out)
    chains = []
    owner = {}
    for out_bit in sorted(outputs, key=bit_index):
        index = bit_index(out_bit)
        try:
            head, elements, inverted = level.chain_from(out_bit)
        except ChainError as error:
            errors.append("chain %d: %s" % (index, error))
            continue
        if not head.startswith(scan_in + "["):
            errors.append("chain %d starts at port %s" % (index, head))
            continue
        if bit_index(head) != index:
            errors.append("chain %d starts at %s" % (index, head))
        length = 0
        domains = set()
        for element in elements:
            if "flop" in element:
                length += 1
                flop = element["flop"]
                if flop in owner:
                    errors.append("%s is on chains %d and %d" % (flop, owner[flop], index))
                owner[flop] = index
                try:
                    domains.add(level.clock_of(flop, "CLK"))
                except ChainError as error:
                    errors.append("chain %d: %s" % (index, error))
            else:
                length += element["length"]
                block = level.blocks[level.net.masters[element["block"]]]
                key = (element["block"], element["chain"])
                if key in owner:
                    errors.append("%s chain %d is on chains %d and %d" % (key + (owner[key], index)))
                owner[key] = index
                for port in block["chains"][element["chain"]]["clocks"]:
                    try:
                        domains.add(level.clock_of(element["block"], port))
                    except ChainError as error:
                        errors.append("chain %d: %s" % (index, error))
        elements.reverse()
        chains.append({"index": index, "head": bit_index(head), "length": length, "inverted": inverted,
                       "clocks": sorted(domains), "elements": elements})

    # CLOCK DOMAINS
    for chain in chains:
        wanted = [clock for clock, indices in clocks.items() if chain["index"] in indices]
        if len(chain["clocks"]) != 1:
            errors.append("chain %d mixes clocks %s" % (chain["index"], chain["clocks"]))
        elif wanted and chain["clocks"] != wanted:
            errors.append("chain %d is on %s, not %s" % (chain["index"], chain["clocks"][0], wanted[0]))

    # EVERY FLOP ON ONE CHAIN
    off_chain = []
    kept_flops = []
    for master, instance, pins in module.instances:
        if SCAN_FLOP.match(master):
            if instance not in owner:
                off_chain.append(instance)
            try:
                if level.port_of(level.net.pins[instance]["SE"], "SE of " + instance) != scan_enable:
                    errors.append("SE of %s is not on %s" % (instance, scan_enable))
            except ChainError as error:
                errors.append(str(error))
        elif SEQUENTIAL.match(master):
            if any(fnmatch.fnmatchcase(instance, pattern) for pattern in kept):
                kept_flops.append(instance)
            else:
                off_chain.append(instance)
        elif CLOCK_GATE.match(master):
            try:
                if level.port_of(level.net.pins[instance]["SE"], "SE of " + instance) != test_mode:
                    errors.append("test enable of %s is not on %s" % (instance, test_mode))
            except ChainError as error:
                errors.append(str(error))
        elif master in level.blocks:
            for index in level.blocks[master]["chains"]:
                if (instance, index) not in owner:
                    off_chain.append("%s chain %d" % (instance, index))
            for pin, port in (("scan_en", scan_enable), ("test_mode", test_mode)):
                try:
                    if level.port_of(level.net.pins[instance][pin], "%s of %s" % (pin, instance)) != port:
                        errors.append("%s of %s is not on %s" % (pin, instance, port))
                except ChainError as error:
                    errors.append(str(error))
    for name in sorted(off_chain):
        errors.append("%s is on no chain" % name)

    return {"module": module.name, "chains": chains, "kept": sorted(kept_flops), "errors": errors}


def clock_map(values):
    clocks = {}
    for value in values:
        name, indices = value.split("=")
        members = set()
        for part in indices.split(","):
            first, _, last = part.partition("-")
            members.update(range(int(first), int(last or first) + 1))
        clocks[name] = members
    return clocks


def write_header(summary, path):
    chains = summary["chains"]
    count = max(chain["index"] for chain in chains) + 1 if chains else 0
    lengths = {chain["index"]: chain["length"] for chain in chains}
    inverted = {chain["index"]: chain["inverted"] for chain in chains}
    clock_names = sorted({chain["clocks"][0] for chain in chains if chain["clocks"]})
    domains = {chain["index"]: clock_names.index(chain["clocks"][0]) for chain in chains if chain["clocks"]}
    with open(path, "w") as handle:
        handle.write("localparam int CHAINS = %d;\n" % count)
        handle.write("localparam int LONGEST = %d;\n" % max(lengths.values()))
        handle.write("localparam logic [CHAINS*16-1:0] LENGTHS = {%s};\n"
                     % ", ".join("16'd%d" % lengths.get(index, 0) for index in reversed(range(count))))
        handle.write("localparam logic [CHAINS-1:0] INVERTED = %d'b%s;\n"
                     % (count, "".join(str(inverted.get(index, 0)) for index in reversed(range(count)))))
        handle.write("localparam logic [CHAINS-1:0] SECOND_CLOCK = %d'b%s;\n"
                     % (count, "".join(str(domains.get(index, 0)) for index in reversed(range(count)))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--block", action="append", default=[], help="NAME=SUMMARY.json of a hardened block")
    parser.add_argument("--clock", action="append", default=[], help="PORT=FIRST-LAST chains on a clock port")
    parser.add_argument("--keep", action="append", default=[], help="name pattern of flops left off the chains")
    parser.add_argument("--json", required=True)
    parser.add_argument("--header")
    options = parser.parse_args()

    try:
        masters = read_modules(options.models, bodies=False)
        blocks = {}
        for value in options.block:
            name, path = value.split("=")
            with open(path) as handle:
                blocks[name] = json.load(handle)
            if blocks[name]["errors"] or name not in masters:
                raise ChainError("block %s has no clean scan summary or no model" % name)
            blocks[name]["chains"] = {chain["index"]: chain for chain in blocks[name]["chains"]}
        design = read_modules([options.netlist])
        if options.top not in design:
            raise ChainError("%s has no module %s" % (options.netlist, options.top))
        level = Level(design[options.top], masters, blocks)
        summary = summarize(level, "scan_in", "scan_out", "scan_en", "test_mode",
                            clock_map(options.clock), options.keep)
    except (ChainError, NetlistError, OSError) as error:
        summary = {"module": options.top, "chains": [], "kept": [], "errors": [str(error)]}
    summary["netlist"] = options.netlist

    with open(options.json, "w") as handle:
        json.dump(summary, handle, indent=1)
    if summary["chains"] and options.header:
        write_header(summary, options.header)

    for chain in summary["chains"]:
        print("chain %2d  %-8s %5d flops  %s" % (chain["index"], ",".join(chain["clocks"]), chain["length"],
                                                 "inverting" if chain["inverted"] else "non-inverting"))
    if summary["kept"]:
        print("off the chains by rule: %s" % " ".join(summary["kept"]))
    for error in summary["errors"][:40]:
        print("error: " + error)
    if len(summary["errors"]) > 40:
        print("error: ... %d more" % (len(summary["errors"]) - 40))
    return 1 if summary["errors"] or not summary["chains"] else 0


if __name__ == "__main__":
    sys.exit(main())
