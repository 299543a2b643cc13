#!/usr/bin/env python3
"""Sum up the pairs of scripts/study/clock_pairs.tcl by tile row and tile pin.

A study script. Usage: clock_pairs.py CORNER PAIRS [TOP_NETLIST TRIM_PS]

Prints, for each tile row and tile pin, the launch arrivals and the offsets
(tile register minus W2 register, ps). With the top's netlist and a trim delay,
every register clocked through an ECO trim buffer (clock_delay_*_trim_*) is
counted that much earlier, and the overall range is printed. The tile's clock
gates are left out by their insertion (below 200 ps at SS, 120 ps at FF).
"""
import collections
import re
import sys


def main():
    corner, pairs_file = sys.argv[1], sys.argv[2]
    trimmed, trim_ps = set(), 0.0
    if len(sys.argv) > 4:
        netlist, trim_ps = sys.argv[3], float(sys.argv[4])
        pattern = re.compile(r'\\?(\S+)\s+\(\.CLK\(clk_clock_delay_\S+_trim_\d+\)')
        with open(netlist) as handle:
            for line in handle:
                match = pattern.search(line)
                if match:
                    trimmed.add(match.group(1))
    gate_limit = 200.0 if corner == 'slow' else 120.0
    pins, groups, offsets = {}, collections.defaultdict(list), []
    with open(pairs_file) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == 'PIN':
                pins[fields[1]] = float(fields[2])
                continue
            tile, _, capture_time, launch, launch_time, pin = fields[1:7]
            capture_time, launch_time = float(capture_time), float(launch_time)
            if capture_time - pins[tile] < gate_limit:
                continue
            if launch in trimmed:
                launch_time -= trim_ps
            row = int(re.search(r'\[(\d+)\]', tile).group(1)) // 4
            pin_name = re.sub(r'\[.*', '', pin.split('/')[-1])
            offset = capture_time - launch_time
            groups[(row, pin_name)].append((launch_time, offset))
            offsets.append(offset)
    for (row, pin_name), values in sorted(groups.items()):
        launches = [value[0] for value in values]
        offs = [value[1] for value in values]
        print(f'row {row} {pin_name:12s} pairs {len(values):5d} launch {min(launches):.0f} to '
              f'{max(launches):.0f} ps, offset {min(offs):.1f} to {max(offs):.1f} ps')
    print(f'{corner}: {len(offsets)} pairs, offset {min(offsets):.1f} to {max(offsets):.1f} ps, '
          f'{len(trimmed)} trimmed registers counted {trim_ps:.0f} ps earlier')


if __name__ == '__main__':
    main()
