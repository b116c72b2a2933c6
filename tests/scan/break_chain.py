#!/usr/bin/env python3
# Usage: tests/scan/break_chain.py skip|scan-enable CHAIN TILE_NETLIST OUT_NETLIST
import os
import re
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "scripts"))
import scan_shift  # noqa: E402


def reconnect(text, instance, pin, net):
    start = re.search(r"^\s*" + re.escape(instance.master) + r"\s+" + re.escape(instance.name.rstrip()) + r"\s",
                      text, re.M)
    if not start:
        sys.exit(f"cannot find {instance.name} in the netlist")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    edited, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", lambda match: f".{pin}({net})", statement)
    if count != 1:
        sys.exit(f"cannot find pin {pin} of {instance.name}")
    return text[:start.start()] + edited + text[end:]


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("skip", "scan-enable"):
        sys.exit("usage: break_chain.py skip|scan-enable CHAIN TILE_NETLIST OUT_NETLIST")
    fault, chain, source, target = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]

    modules = {}
    scan_shift.read_verilog(source, modules)
    module = modules[scan_shift.TILE]
    level = scan_shift.Level(module, scan_shift.cell_library(os.environ.get("FLOW_HOME", ""), root))
    traced = scan_shift.trace(level, f"scan_out[{chain}]", None)
    if traced.error or traced.length < 3:
        sys.exit(f"chain {chain} of {source} cannot be traced: {traced.error}")

    # The trace runs from scan_out back, so the flop after the victim comes first in the list.
    middle = len(traced.flops) // 2
    victim = module.instances[traced.flops[middle]]
    follower = module.instances[traced.flops[middle - 1]]
    with open(source) as stream:
        text = stream.read()
    if fault == "skip":
        text = reconnect(text, follower, "SI", "".join(victim.connections["SI"]))
        print(f"{follower.name.strip()} SI now skips {victim.name.strip()} on chain {chain}")
    else:
        text = reconnect(text, victim, "SE", "1'b0")
        print(f"{victim.name.strip()} SE tied low on chain {chain}")
    with open(target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
