#!/usr/bin/env python3
"""Copy a render engine netlist with one link of a scan chain broken at the chain's middle flop.

cut: the flop's SI pin is left open. swap: its SI and D pins trade nets, so the chain runs through
the flop's functional input.

Usage: break_chain.py NETLIST OUT [--chain K] [--mode cut|swap]
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from scan_chains import PIN, Netlist, trace  # noqa: E402


def connection(net):
    # an escaped name ends at white space
    return f"{net} " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--mode", choices=("cut", "swap"), default="cut")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    chain = trace(netlist, arguments.chain)
    if chain.problems or len(chain.flops) < 3:
        sys.exit(f"chain {arguments.chain} is not whole in {arguments.netlist}: {'; '.join(chain.problems)}")
    position = len(chain.flops) // 2
    flop = chain.flops[position]

    scan_data = netlist.pin(flop, "SI")
    data = netlist.pin(flop, "D")
    new = {"SI": ""} if arguments.mode == "cut" else {"SI": connection(data), "D": connection(scan_data)}
    start, end = netlist.spans[flop]
    body = PIN.sub(lambda pin: f".{pin[1]}({new[pin[1]]})" if pin[1] in new else pin[0], netlist.text[start:end])
    Path(arguments.out).write_text(netlist.text[:start] + body + netlist.text[end:])
    print(f"chain {arguments.chain}: {arguments.mode} at {flop}, flop {position + 1} of {len(chain.flops)}")


if __name__ == "__main__":
    main()
