"""Chain lengths and cell masters of a netlist for the scan shift test, and its damaged copy."""
import argparse
import re
import sys

CHAINS = 8
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                sys.exit(f"{path}:{number}: not 'chain position instance': {line.strip()}")
            chain, position, name = int(fields[0]), int(fields[1]), fields[2]
            flops = chains.setdefault(chain, [])
            if position != len(flops):
                sys.exit(f"{path}:{number}: chain {chain} position {position}, {len(flops)} expected")
            flops.append(name)
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{path}: chains {sorted(chains)}, 0 to {CHAINS - 1} expected")
    return chains


def read_instances(text):
    instances = {}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


def break_link(text, name):
    """Tie the scan input of one flop low"""
    identifier = "\\" + name if re.search(r"[^\w$]", name) else name
    match = re.search(r"^\s*[A-Za-z_][\w$]*\s+" + re.escape(identifier) + r"\s*\(", text, re.MULTILINE)
    if not match:
        sys.exit(f"damage: {name} not found in the netlist")
    start = match.start()
    end = text.index(");", start)
    ports = text[start:end]
    damaged, count = re.subn(r"\.SI\((\\\S+\s|[^)\s]+)\)", ".SI(1'b0)", ports)
    if count != 1:
        sys.exit(f"damage: {name} has {count} scan inputs")
    return text[:start] + damaged + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("work")
    parser.add_argument("--damage", type=int, metavar="CHAIN")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    with open(args.netlist) as stream:
        text = stream.read()
    instances = read_instances(text)
    for chain, flops in chains.items():
        for name in flops:
            master = instances.get(name)
            if master is None or not master.startswith("SDFH"):
                sys.exit(f"chain {chain}: {name} is {master or 'missing'} in {args.netlist}")

    with open(f"{args.work}/lengths.txt", "w") as stream:
        stream.write(" ".join(f"+length{chain}={len(chains[chain])}" for chain in range(CHAINS)) + "\n")
    with open(f"{args.work}/masters.txt", "w") as stream:
        stream.write("\n".join(sorted(set(instances.values()))) + "\n")

    if args.damage is not None:
        flops = chains[args.damage]
        position = len(flops) // 2
        with open(f"{args.work}/damaged.v", "w") as stream:
            stream.write(break_link(text, flops[position]))
        print(f"chain {args.damage} position {position} ({flops[position]}): scan input tied low")


if __name__ == "__main__":
    main()
