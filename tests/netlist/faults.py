import re

from verilog_netlist import Connectivity, read_modules

SLICE_FAULTS = ["cut", "skip", "join", "enable", "gate"]
TOP_FAULTS = ["swap"]


# Start and end of an instance statement in a written netlist
def statement(text, instance):
    match = re.search(r"\s%s\s*\(" % re.escape(instance + (" " if instance.startswith("\\") else "")), text)
    if match is None:
        raise ValueError("no instance %s" % instance)
    end = text.index(");", match.end()) + 2
    return match.start(), end


def pin_text(text, instance, pin):
    start, end = statement(text, instance)
    match = re.search(r"\.%s\(" % re.escape(pin), text[start:end])
    depth = 0
    position = start + match.end() - 1
    for index in range(position, end):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[position + 1:index].strip(), position + 1, index
    raise ValueError("no pin %s on %s" % (pin, instance))


def rewire(text, instance, pin, connection):
    old, first, last = pin_text(text, instance, pin)
    return text[:first] + connection + text[last:]


def flops(summary, index):
    chain = [chain for chain in summary["chains"] if chain["index"] == index][0]
    return [element["flop"] for element in chain["elements"] if "flop" in element]


# SCAN FAULTS
def apply(fault, source, target, summary):
    text = open(source).read()
    if fault == "cut":
        chain = flops(summary, 3)
        flop = chain[len(chain) // 2]
        text = rewire(text, flop, "SI", "netsim_cut_link")
        what = "chain 3 cut before flop %d of %d" % (len(chain) // 2 + 1, len(chain))
    elif fault == "skip":
        chain = flops(summary, 5)
        middle = len(chain) // 2
        text = rewire(text, chain[middle], "SI", pin_text(text, chain[middle - 1], "SI")[0])
        what = "chain 5 flop %d takes the scan input of flop %d, one flop short" % (middle + 1, middle)
    elif fault == "join":
        tail = flops(summary, 1)[-1]
        head = flops(summary, 2)[0]
        text = rewire(text, head, "SI", pin_text(text, tail, "QN")[0])
        what = "chain 2 starts from the end of chain 1, too long"
    elif fault == "enable":
        chain = flops(summary, 6)
        text = rewire(text, chain[len(chain) // 3], "SE", "1'b0")
        what = "scan enable of one chain 6 flop tied low"
    elif fault == "gate":
        gates = re.findall(r"^\s*ICGx\w+\s+(\S+)\s*\(", text, re.M)
        text = rewire(text, gates[0], "SE", "1'b0")
        what = "test enable of clock gate %s tied low" % gates[0].lstrip("\\")
    elif fault == "swap":
        connection = pin_text(text, "u_slice2", "scan_out")[0]
        bits = [bit.strip() for bit in connection.strip("{}").split(",")]
        bits[3], bits[4] = bits[4], bits[3]
        text = rewire(text, "u_slice2", "scan_out", "{" + ",\n    ".join(bits) + "}")
        what = "u_slice2 scan outputs 3 and 4 crossed"
    else:
        raise ValueError("unknown fault " + fault)
    with open(target, "w") as handle:
        handle.write(text)
    return what


# RESET-LESS REGISTER
# The first register behind the port takes its own output back as D, so it
# keeps its power-up value through any reset.
def reset_less(source, target, port, models):
    masters = read_modules(models, bodies=False)
    module = list(read_modules([source]).values())[0]
    net = Connectivity(module, masters)
    queue = [port]
    seen = set()
    flop = None
    while queue and flop is None:
        bit = queue.pop(0)
        if bit in seen:
            continue
        seen.add(bit)
        driver = net.driver.get(bit)
        if driver is None or driver[0] != "pin":
            continue
        instance = driver[1]
        master = net.masters[instance]
        if master.startswith("SDFH") and "_sync." not in instance:
            flop = instance
            break
        for pin, input_net in net.pins[instance].items():
            if masters[master].direction(pin) == "input":
                queue.append(input_net)
    if flop is None:
        raise ValueError("no register behind " + port)

    text = open(source).read()
    output = pin_text(text, flop, "QN")[0]
    text = rewire(text, flop, "D", "netsim_hold")
    hold = " INVx1_ASAP7_75t_R netsim_hold_inverter (.A(%s),\n    .Y(netsim_hold));\n" % output
    position = text.rindex("endmodule")
    text = text[:position] + hold + text[position:]
    with open(target, "w") as handle:
        handle.write(text)
    return "netlist whose register %s behind %s holds its value through reset" % (flop.lstrip("\\"), port)
