#!/usr/bin/env python3
import argparse
import sys


def read_flops(path, with_leaves):
    flops = []
    columns = 6 if with_leaves else 4
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != columns:
                form = "name x y no_end leaf arrival" if with_leaves else "name x y no_end"
                sys.exit(f"scan: {path}:{number} is not '{form}'")
            flop = (words[0], float(words[1]), float(words[2]), words[3] == "1")
            if with_leaves:
                flop += (words[4], float(words[5]))
            flops.append(flop)
    if not flops:
        sys.exit(f"scan: {path} lists no scan flops")
    return flops


def read_ports(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            name, x, y = line.split()
            ports[name] = (float(x), float(y))
    return ports


def order_slice(flops):
    # up the west half and down the east half, so the chain ends where it starts
    by_x = sorted(flops, key=lambda f: f[1])
    west = by_x[: len(by_x) // 2]
    east = by_x[len(by_x) // 2:]
    return sorted(west, key=lambda f: (f[2], f[1])) + sorted(east, key=lambda f: (-f[2], f[1]))


def order_by_leaf(flops, scan_in, scan_out, tolerance):
    # Leaves in falling clock arrival, so that a link between two leaves runs
    # from the later clock to the earlier one and needs no hold delay. Among
    # leaves within the tolerance of the latest one left, the nearest comes
    # next, which keeps the links between leaves short. The leaf nearest the
    # chain's scan_in pin opens it, and the early leaf nearest its scan_out
    # pin closes it, so that the port paths stay short. Within a leaf each flop is followed by the
    # nearest one not yet taken.
    leaves = {}
    for flop in flops:
        leaves.setdefault(flop[4], []).append(flop)
    arrival = {leaf: members[0][5] for leaf, members in leaves.items()}

    def distance(point, leaf):
        return min(abs(f[1] - point[0]) + abs(f[2] - point[1]) for f in leaves[leaf])

    remaining = set(leaves)
    first = min(remaining, key=lambda leaf: (distance(scan_in, leaf), leaf))
    remaining.discard(first)
    last = None
    if remaining:
        # an early leaf, so that the port path starts from an early clock
        median = sorted(arrival[leaf] for leaf in remaining)[len(remaining) // 2]
        early = [leaf for leaf in remaining if arrival[leaf] <= median]
        last = min(early, key=lambda leaf: (distance(scan_out, leaf), leaf))
        remaining.discard(last)

    chain = []

    def walk(leaf):
        x, y = (chain[-1][1], chain[-1][2]) if chain else scan_in
        left = list(leaves[leaf])
        while left:
            nearest = min(left, key=lambda f: (abs(f[1] - x) + abs(f[2] - y), f[0]))
            left.remove(nearest)
            chain.append(nearest)
            x, y = nearest[1], nearest[2]

    walk(first)
    while remaining:
        latest = max(arrival[leaf] for leaf in remaining)
        eligible = [leaf for leaf in remaining if arrival[leaf] >= latest - tolerance]
        position = (chain[-1][1], chain[-1][2])
        leaf = min(eligible, key=lambda leaf: (distance(position, leaf), leaf))
        remaining.discard(leaf)
        walk(leaf)
    if last is not None:
        walk(last)
    return chain


def slice_by_leaf(flops):
    # Leaves west to east by their centre, cut into equal slices; a leaf
    # that straddles a cut is shared by two chains.
    members = {}
    for flop in flops:
        members.setdefault(flop[4], []).append(flop)
    def centre(leaf):
        group = members[leaf]
        return (sum(f[1] for f in group) / len(group), sum(f[2] for f in group) / len(group), leaf)
    ordered = [f for leaf in sorted(members, key=centre) for f in sorted(members[leaf], key=lambda f: (f[1], f[2], f[0]))]
    return ordered


def keep_barred_flops_off_the_end(chain):
    last = len(chain) - 1
    while last >= 0 and chain[last][3]:
        last -= 1
    if last < 0:
        sys.exit("scan: a chain holds only flops that must not end it")
    if last != len(chain) - 1:
        chain.append(chain.pop(last))
    return chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--by-leaf", action="store_true",
                        help="order by the clock leaf of each flop, from the flop file's last two columns")
    parser.add_argument("--arrival-tolerance", type=float, default=2.0,
                        help="ps of clock arrival within which leaves are taken by distance")
    args = parser.parse_args()

    flops = read_flops(args.flops, args.by_leaf)
    ports = read_ports(args.ports)
    for i in range(args.chains):
        for port in (f"scan_in[{i}]", f"scan_out[{i}]"):
            if port not in ports:
                sys.exit(f"scan: the design has no port {port}")

    # equal slices from west to east, one chain each
    if args.by_leaf:
        by_x = slice_by_leaf(flops)
    else:
        by_x = sorted(flops, key=lambda f: (f[1], f[2]))
    base, extra = divmod(len(by_x), args.chains)
    slices = []
    start = 0
    for i in range(args.chains):
        size = base + (1 if i < extra else 0)
        slices.append(by_x[start:start + size])
        start += size

    # the westmost scan_in pin feeds the westmost slice
    order = sorted(range(args.chains), key=lambda i: ports[f"scan_in[{i}]"][0])
    with open(args.out, "w") as out:
        for chain_slice, index in zip(slices, order):
            if args.by_leaf:
                chain = order_by_leaf(chain_slice, ports[f"scan_in[{index}]"], ports[f"scan_out[{index}]"],
                                      args.arrival_tolerance)
            else:
                chain = order_slice(chain_slice)
            chain = keep_barred_flops_off_the_end(chain)
            out.write(f"chain {index} scan_in[{index}] scan_out[{index}] {len(chain)}\n")
            for flop in chain:
                out.write(f"  {flop[0]}\n")
            out.write("end\n")
    sizes = [len(s) for s in slices]
    print(f"scan: {len(flops)} flops in {args.chains} chains of {min(sizes)} to {max(sizes)}")
    if args.by_leaf:
        crossings = 0
        for chain_slice in slices:
            leaves = {f[4] for f in chain_slice}
            crossings += len(leaves) - 1
        print(f"scan: {len({f[4] for f in flops})} clock leaves, {crossings} links between leaves")


if __name__ == "__main__":
    main()
