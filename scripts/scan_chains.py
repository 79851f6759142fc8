import argparse
import re
import sys

import netlist

sys.setrecursionlimit(100000)


# flops of each chain: from the stitching report's lines, or from the table of every chain element
def read_report(path):
    lengths = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if lines and lines[0].split("\t")[:2] == ["chain", "position"]:
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) >= 4:
                chain = int(fields[0])
                lengths[chain] = lengths.get(chain, 0) + fields[3].startswith("SDFH")
    else:
        for line in lines:
            found = re.match(r"chain (\d+)\s.*\slength (\d+)\s", line)
            if found:
                lengths[int(found.group(1))] = int(found.group(2))
    if not lengths:
        raise SystemExit(f"scan: {path} names no chain")
    return lengths


class Level:
    def __init__(self, module, masters):
        self.module = module
        self.connectivity = netlist.Connectivity(module, masters)
        self.flops = sum(1 for instance in module.instances if instance.master.startswith("SDFH"))
        self.blocks = [instance for instance in module.instances if instance.master in masters]

    # flops, latches, blocks and scan_out pins a net reaches through buffers and inverters
    def successors(self, net, inverted, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net) and self.module.directions.get("scan_out") == "output":
            found.append(("port", net, inverted))
        for instance, pin in self.connectivity.loads.get(net, []):
            master = instance.master
            if instance.master == "assign" or re.match(r"(BUF|HB)", master) and pin == "A":
                output = self.connectivity.pin_net.get((instance.name, "Y"))
                if output is not None:
                    found += self.successors(output, inverted, seen)
            elif re.match(r"INV", master) and pin == "A":
                output = self.connectivity.pin_net.get((instance.name, "Y"))
                if output is not None:
                    found += self.successors(output, not inverted, seen)
            elif master.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, inverted))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", instance, inverted))
            elif pin.startswith("scan_in[") and any(instance is block for block in self.blocks):
                found.append(("block", (instance, pin), inverted))
        return found

    # flops, inversions and blocks of chain `chain`; `inner` traces a block's own chain
    def trace(self, chain, inner):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        blocks = []
        while True:
            found = self.successors(net, False, set())
            if len(found) != 1:
                return length, inversions, blocks, f"branches or stops after {length} flops ({len(found)} successors)"
            kind, item, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    return length, inversions, blocks, f"ends on {item}"
                return length, inversions, blocks, None
            if kind == "latch":
                net = self.connectivity.pin_net[(item.name, "Q")]
            elif kind == "flop":
                length += 1
                inversions += 1
                net = self.connectivity.pin_net.get((item.name, "QN"))
                if net is None:
                    return length, inversions, blocks, f"{item.name} drives nothing"
            else:
                instance, pin = item
                index = int(pin[len("scan_in["):-1])
                if inner is None:
                    return length, inversions, blocks, f"reaches block {instance.name} without its netlist"
                inner_length, inner_inversions, _, problem = inner[index]
                if problem:
                    return length, inversions, blocks, f"block chain {index}: {problem}"
                length += inner_length
                inversions += inner_inversions
                blocks.append(instance.name)
                net = self.connectivity.pin_net.get((instance.name, f"scan_out[{index}]"))
                if net is None:
                    return length, inversions, blocks, f"{instance.name}.scan_out[{index}] is not connected"
            if length > 10_000_000:
                return length, inversions, blocks, "loops"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--block-netlist")
    parser.add_argument("--block")
    parser.add_argument("--block-report")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True)
    arguments = parser.parse_args()

    modules = netlist.parse(arguments.netlist)
    if arguments.block_netlist:
        modules.update(netlist.parse(arguments.block_netlist))
    problems = []
    report = read_report(arguments.report)

    inner = None
    block_flops = 0
    block_report = {}
    if arguments.block:
        block = Level(modules[arguments.block], {})
        inner = {chain: block.trace(chain, None) for chain in range(arguments.chains)}
        block_report = read_report(arguments.block_report)
        block_flops = block.flops
        traced = sum(inner[chain][0] for chain in inner)
        if traced != block.flops:
            problems.append(f"{arguments.block}: {traced} of {block.flops} scan flops on the traced chains")

    top = Level(modules[arguments.top], {arguments.block: modules[arguments.block]} if arguments.block else {})
    block_count = len(top.blocks)
    total = 0
    plusargs = [f"+chains={arguments.chains}"]
    for chain in range(arguments.chains):
        if chain not in report or (arguments.block and chain not in block_report):
            raise SystemExit(f"scan: the chain reports lack chain {chain}")
        expected = report[chain] + block_count * block_report.get(chain, 0)
        length, inversions, blocks, problem = top.trace(chain, inner)
        own = length - sum(inner[chain][0] for _ in blocks) if inner else length
        total += own
        # each flop inverts, and so does each inverter the trace found; a broken trace counts flops alone
        inverters = 0
        if problem:
            problems.append(f"chain {chain}: {problem}")
        else:
            inverters = inversions - length
            if length != expected:
                problems.append(f"chain {chain}: traced {length} flops, the reports give {expected}")
        if len(blocks) != block_count:
            problems.append(f"chain {chain}: passes {len(blocks)} of {block_count} blocks")
        invert = (expected + inverters) % 2
        print(f"chain {chain}: {expected} flops expected ({report[chain]} own"
              + (f" + {block_count} x {block_report[chain]}" if block_count else "")
              + f"), traced {length}, {'inverting' if invert else 'not inverting'}"
              + (f", through {' '.join(blocks)}" if blocks else ""))
        plusargs += [f"+length{chain}={expected}", f"+invert{chain}={invert}"]
    if total != top.flops:
        problems.append(f"{arguments.top}: {total} of {top.flops} scan flops on the traced chains")
    print(f"{arguments.top}: {top.flops} scan flops" + (f", {block_count} blocks of {block_flops}" if block_count else ""))

    with open(arguments.plusargs, "w") as file:
        file.write("\n".join(plusargs) + "\n")
    for problem in problems:
        print(f"scan trace: {problem}")
    with open(arguments.plusargs + ".trace", "w") as file:
        file.write("fail\n" if problems else "pass\n")


if __name__ == "__main__":
    main()
