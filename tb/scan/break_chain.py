#!/usr/bin/env python3
# =============================================================================
# break_chain.py : broken netlist copies for the flush self-test
# =============================================================================

import json
import re
import sys
from pathlib import Path


def instance_span(text, instance):
    match = re.search(r"(?<=\s)\\?" + re.escape(instance) + r"\s+\(", text)
    if match is None:
        sys.exit(f"instance {instance} not found")
    return match.end(), text.index(");", match.end())


def pin_net(text, instance, pin):
    start, end = instance_span(text, instance)
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start, end)
    if match is None:
        sys.exit(f"{instance} has no pin {pin}")
    return match


def set_pin(text, instance, pin, net):
    match = pin_net(text, instance, pin)
    return text[:match.start(1)] + net + text[match.end(1):]


def middle_flop(chain):
    flops = chain["members"]
    if not flops:
        sys.exit("no flop of this level sits on the chain")
    return flops[len(flops) // 2]


def main():
    netlist, chains_file, folder = sys.argv[1:4]
    text = Path(netlist).read_text()
    chains = json.loads(Path(chains_file).read_text())
    folder = Path(folder)
    usable = [index for index, chain in enumerate(chains) if chain["members"]]
    if len(usable) < 2:
        sys.exit("fewer than two chains hold flops of this level")
    first, second = usable[:2]

    # Scan enable of one flop held low
    flop = middle_flop(chains[first])
    (folder / "enable_low.v").write_text(set_pin(text, flop, "SCE", "1'b0"))
    (folder / "enable_low.txt").write_text(f"SCE of {flop} on chain {first} tied low\n"
                                           f"SCAN MISMATCH chain {first} \n")

    # Scan inputs of two flops on different chains exchanged
    flop_a = middle_flop(chains[first])
    flop_b = middle_flop(chains[second])
    net_a = pin_net(text, flop_a, "SCD").group(1)
    net_b = pin_net(text, flop_b, "SCD").group(1)
    crossed = set_pin(set_pin(text, flop_a, "SCD", net_b), flop_b, "SCD", net_a)
    (folder / "crossed_links.v").write_text(crossed)
    (folder / "crossed_links.txt").write_text(f"SCD of {flop_a} on chain {first} and {flop_b} on chain {second} exchanged\n"
                                              f"chain {first}: reaches input port scan_in\\[{second}\\]\n")


if __name__ == "__main__":
    main()
