#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

LIMIT_PCT = 85.0
CLOCK = "core_clk"
REGIONAL = re.compile(r"^u_clock_ctrl\.u_gate_(ingress|tracker|linebuf|cpl)\.")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
MACRO = re.compile(r"^fake")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out", "rd_out"}
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(?:,|$)")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)


def fail(text):
    print(f"gating: FAIL, {text}")
    sys.exit(1)


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


def read_netlist(path):
    try:
        source = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    source = re.sub(r"//[^\n]*", "", source)
    loads = defaultdict(list)
    cells = {}
    modules = 0
    for statement in source.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        first = statement.split()[0]
        if first == "module":
            modules += 1
            continue
        if first in ("input", "output", "inout", "wire"):
            continue
        if first == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                fail(f"unparsed statement: {statement[:80]}")
            loads[match.group(2)].append(("assign", match.group(1)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, nets in PIN.findall(body):
            pins[pin] = net_names(nets)
        if body.strip() and not pins:
            fail(f"unparsed pins of {name}")
        cells[name] = (master, pins)
        for pin, nets in pins.items():
            for net in nets:
                loads[net].append((name, pin))
    if modules != 1:
        fail(f"{path} holds {modules} modules, expected one flat netlist")
    return cells, loads


def main():
    if len(sys.argv) != 2:
        fail("usage: check_gating.py NETLIST")
    cells, loads = read_netlist(sys.argv[1])
    if CLOCK not in loads:
        fail(f"no net {CLOCK} in {sys.argv[1]}")

    # walk the clock network through buffers and clock gates
    behind = defaultdict(int)
    macro_pins = 0
    others = []
    stack = [(CLOCK, "ungated")]
    seen = set()
    while stack:
        net, region = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            if name == "assign":
                stack.append((pin, region))
                continue
            master, pins = cells[name]
            if pin in OUTPUTS:
                continue
            output = None
            if BUFFER.match(master) and pin == "A":
                output = pins.get("Y")
            elif GATE.match(master) and pin == "CLK":
                output = pins.get("GCLK")
                gate = REGIONAL.match(name)
                if gate:
                    if region != "ungated":
                        fail(f"regional gate {name} sits behind the {region} gate")
                    if output:
                        stack.append((output[0], gate.group(1)))
                    continue
            elif FLOP.match(master) and pin == "CLK":
                behind[region] += 1
                continue
            elif MACRO.match(master):
                macro_pins += 1
                continue
            else:
                others.append(f"{name}/{pin}")
                continue
            if output:
                stack.append((output[0], region))

    flops = sum(behind.values())
    if flops == 0:
        fail(f"no flop on {CLOCK}")
    if others:
        fail(f"{CLOCK} reaches {len(others)} pins that are neither buffer, gate, flop nor macro, first {others[0]}")
    gated = flops - behind["ungated"]
    share = 100.0 * gated / flops
    detail = ", ".join(f"{region} {behind[region]}" for region in ("ingress", "tracker", "linebuf", "cpl", "ungated"))
    verdict = "pass" if share >= LIMIT_PCT else "FAIL"
    print(f"gating: {verdict}, {share:.1f}% of {flops} {CLOCK} flops behind a regional gate, limit {LIMIT_PCT:.0f}% "
          f"({detail}; {macro_pins} macro clock pins)")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
