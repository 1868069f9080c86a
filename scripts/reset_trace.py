#!/usr/bin/env python3
# ============================================================================
# reset_trace.py
# Cycle table of a reset proof trace
# ============================================================================
"""Print the signals of a SymbiYosys trace at every rising edge of clk.

Usage: reset_trace.py TRACE.vcd [PATH ...]

A PATH is a hierarchical name below the harness, with dots, for example
dut.u_tile1.core_rst_n, and may end in a bit select (out_valid[3]). A bus is
printed in hexadecimal. Each row holds the
values in the cycle that ends at that edge, as the claims read them.
"""
import sys

DEFAULT = [
    "rst_n",
    "dut.u_reset.core_sync_n",
    "dut.u_tau.rst_n",
    "dut.u_tile1.core_rst_n",
    "xs_rx_up",
    "time_now",
    "out_valid",
    "out_ready",
    "dut.u_tile1.u_lane1.u_wheel.lane_time",
    "in_ready",
    "xs_tx_valid",
    "xs_rx_credit",
]


def read_vcd(path):
    codes = {}
    widths = {}
    scope = []
    changes = []
    time = 0
    with open(path) as vcd:
        header = True
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if header:
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    name = ".".join(scope[1:] + [words[4]])
                    codes.setdefault(words[3], []).append(name)
                    widths[name] = int(words[2])
                elif words[0] == "$enddefinitions":
                    header = False
                continue
            token = words[0]
            if token.startswith("#"):
                time = int(token[1:])
            elif token[0] in "bB":
                changes.append((time, words[1], token[1:]))
            elif token[0] in "01xXzZ" and len(token) > 1:
                changes.append((time, token[1:], token[0]))
    return codes, widths, changes


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 1
    paths = sys.argv[2:] or DEFAULT
    codes, widths, changes = read_vcd(sys.argv[1])
    names = {name: code for code, group in codes.items() for name in group}

    # Bit selects read one bit of their bus
    select = {}
    for path in paths:
        base, _, index = path.partition("[")
        if index and path not in names and base in names:
            names[path] = names[base]
            select[path] = widths[base] - 1 - int(index.rstrip("]"))
            widths[path] = 1
    missing = [path for path in paths if path not in names]
    if missing or "clk" not in names:
        print("reset_trace: not in the trace: " + " ".join(missing or ["clk"]))
        return 1

    # Values just before each rising edge of clk
    value = {}
    rows = []
    clock = "0"
    by_time = {}
    for time, code, bits in changes:
        by_time.setdefault(time, []).append((code, bits))
    for time in sorted(by_time):
        before = dict(value)
        for code, bits in by_time[time]:
            value[code] = bits
        new_clock = value.get(names["clk"], "0")
        if clock == "0" and new_clock == "1":
            rows.append((time, before))
        clock = new_clock

    def show(path, bits):
        width = widths[path]
        if bits is None:
            return "-"
        if path in select:
            bits = bits.rjust(widths[path.partition("[")[0]], "0")[select[path]]
        if width == 1:
            return bits
        if any(b not in "01" for b in bits):
            return bits
        return "%x" % int(bits, 2)

    print("edge  " + "  ".join(paths))
    for index, (time, before) in enumerate(rows):
        cells = [show(p, before.get(names[p])) for p in paths]
        print("%4d  " % index + "  ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
