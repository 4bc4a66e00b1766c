#!/usr/bin/env python3
# Power test stimulus of smd_slice

import argparse
import pathlib
import sys

CORE_PERIOD = 909
CORE_RISE = 455
CORE_CHANGE = CORE_RISE + CORE_PERIOD // 4
PCLK_PERIOD = 10000
PCLK_CHANGE = PCLK_PERIOD // 4
MAX_CYCLES = 2048
RINGS = 24
FRAME_GAP = 4

# Start pclk off the clk_core grid, so that no pclk edge or change comes
# within 20 ps of a clk_core edge or change over 2,048 cycles.
PCLK_START = 4566
CLOCK_CLEARANCE = 20

RESET_PCLK_EDGES = 8
BOUND_SETUP_EDGE = RESET_PCLK_EDGES + 7
RUN_MARGIN = 4

OFFSET_CTRL = 0x00
OFFSET_BOUND = 0x08
BOUND = 23

PORTS = [
    ("clk_core", 1), ("rst_core_n", 1), ("ring_frame", 48), ("ring_valid", 1),
    ("pclk", 1), ("presetn", 1), ("paddr", 12), ("psel", 1), ("penable", 1), ("pwrite", 1),
    ("pwdata", 32), ("pstrb", 4), ("pprot", 3), ("scan_en", 1), ("scan_in", 9),
]


def fail(message):
    sys.stdout.flush()
    print(f"power_test_vcd: {message}", file=sys.stderr)
    sys.exit(1)


class Random:
    """The testbench's xorshift64 generator."""

    def __init__(self, seed):
        self.state = 0x9E3779B97F4A7C15 ^ ((seed * 0x2545F4914F6CDD1D) & (2**64 - 1))
        if self.state == 0:
            self.state = 1

    def next(self):
        state = self.state
        state ^= (state << 13) & (2**64 - 1)
        state ^= state >> 7
        state ^= (state << 17) & (2**64 - 1)
        self.state = state
        return state


def dense_frame(zero_ring):
    frame = 0
    for ring in range(RINGS):
        if ring != zero_ring:
            frame |= 1 << (2 * ring)
    return frame


def core_edge(k):
    return CORE_RISE + k * CORE_PERIOD


def pclk_edge(j):
    return PCLK_START + j * PCLK_PERIOD


def main():
    parser = argparse.ArgumentParser(description="Write the power test of smd_slice's ports as a VCD.")
    parser.add_argument("--out", required=True, help="VCD to write")
    parser.add_argument("--cycles", type=int, default=MAX_CYCLES, help=f"clk_core cycles, at most {MAX_CYCLES}")
    parser.add_argument("--seed", type=int, default=1, help="seed of the ring_frame values between frames")
    parser.add_argument("--no-run", action="store_true", help="leave out the write of CTRL.run (a bad test)")
    args = parser.parse_args()
    if args.cycles > MAX_CYCLES:
        fail(f"{args.cycles} cycles asked for, the layout tool plays at most {MAX_CYCLES}")
    if args.cycles < 1:
        fail("--cycles must be positive")

    end = args.cycles * CORE_PERIOD
    events = {}

    def drive(time, name, value):
        events.setdefault(time, {})[name] = value

    # Check the clock clearance
    core_times = [t for k in range(args.cycles + 1) for t in (k * CORE_PERIOD, core_edge(k), k * CORE_PERIOD + CORE_CHANGE)]
    for j in range(end // (PCLK_PERIOD // 4) + 1):
        time = PCLK_START + j * (PCLK_PERIOD // 4)
        if time < end and min(abs(time - other) for other in core_times) < CLOCK_CLEARANCE:
            fail(f"a pclk event at {time} ps comes within {CLOCK_CLEARANCE} ps of a clk_core event")

    # Drive the clocks
    drive(0, "clk_core", 0)
    drive(0, "pclk", 0)
    for k in range(args.cycles):
        drive(core_edge(k), "clk_core", 1)
        drive((k + 1) * CORE_PERIOD, "clk_core", 0)
    j = 0
    while pclk_edge(j) < end:
        drive(pclk_edge(j), "pclk", 1)
        if pclk_edge(j) + PCLK_PERIOD // 2 < end:
            drive(pclk_edge(j) + PCLK_PERIOD // 2, "pclk", 0)
        j += 1

    # Hold both resets and the quiet ports
    for name, value in (("rst_core_n", 0), ("presetn", 0), ("ring_valid", 0), ("paddr", 0), ("psel", 0),
                        ("penable", 0), ("pwrite", 0), ("pwdata", 0), ("pstrb", 0xF), ("pprot", 0),
                        ("scan_en", 0), ("scan_in", 0)):
        drive(0, name, value)

    # Release the resets after 8 pclk edges
    apb_release = pclk_edge(RESET_PCLK_EDGES) + PCLK_CHANGE
    core_release_edge = next(k for k in range(args.cycles + 1) if core_edge(k) + CORE_PERIOD // 4 >= apb_release)
    core_release = core_edge(core_release_edge) + CORE_PERIOD // 4
    drive(apb_release, "presetn", 1)
    drive(core_release, "rst_core_n", 1)
    print(f"power_test_vcd: presetn rises at {apb_release / 1000:.3f} ns, rst_core_n at {core_release / 1000:.3f} ns")

    # Write BOUND and then CTRL, each in a setup and an access phase
    # BOUND is written two pclk edges after STATUS.held reads 1 again, so
    # that the write is not refused.
    writes = [(OFFSET_BOUND, BOUND, "BOUND")]
    if not args.no_run:
        writes.append((OFFSET_CTRL, 1, "CTRL.run"))
    setup_edge = BOUND_SETUP_EDGE
    for offset, data, name in writes:
        start = pclk_edge(setup_edge - 1) + PCLK_CHANGE
        for port, value in (("psel", 1), ("penable", 0), ("pwrite", 1), ("paddr", offset), ("pwdata", data)):
            drive(start, port, value)
        drive(pclk_edge(setup_edge) + PCLK_CHANGE, "penable", 1)
        print(f"power_test_vcd: write of {data} to {name} completes at {pclk_edge(setup_edge + 1) / 1000:.3f} ns")
        setup_edge += 2
    last_completion = pclk_edge(setup_edge - 1)
    idle = last_completion + PCLK_CHANGE
    for port in ("psel", "penable", "pwrite", "paddr", "pwdata"):
        drive(idle, port, 0)
    if idle >= end:
        fail(f"{args.cycles} cycles end before the APB writes do")

    # Start frames a few edges after the core must have seen the run bit
    third_edge = next(k for k in range(args.cycles + 10) if core_edge(k) > last_completion) + 2
    first_frame_edge = third_edge + RUN_MARGIN
    if args.no_run:
        print("power_test_vcd: no write of CTRL.run, so the core stays held and ignores every frame")
    else:
        print(f"power_test_vcd: the core sees run by edge {third_edge} ({core_edge(third_edge) / 1000:.3f} ns)")

    # Present dense frames every 4 edges and random values between them
    random = Random(args.seed)
    frame_edges = set(range(first_frame_edge, args.cycles, FRAME_GAP))
    frames = 0
    for k in range(args.cycles):
        change = core_edge(k - 1) + CORE_PERIOD // 4 if k > 0 else 0
        if k in frame_edges:
            drive(change, "ring_valid", 1)
            drive(change, "ring_frame", dense_frame((7 * frames) % RINGS))
            frames += 1
        else:
            drive(change, "ring_valid", 0)
            drive(change, "ring_frame", random.next() & (2**48 - 1))
    if not frames:
        fail(f"{args.cycles} cycles leave no room for a frame after edge {first_frame_edge}")
    print(f"power_test_vcd: {frames} dense frames every {FRAME_GAP} edges from edge {first_frame_edge} "
          f"({core_edge(first_frame_edge) / 1000:.3f} ns)")

    # Write the VCD
    codes = {name: chr(33 + i) for i, (name, _) in enumerate(PORTS)}
    widths = dict(PORTS)

    def value_text(name, value):
        if widths[name] == 1:
            return f"{value}{codes[name]}"
        return f"b{value:0{widths[name]}b} {codes[name]}"

    lines = ["$version power_test_vcd.py $end",
             f"$comment seed {args.seed}{', no run bit' if args.no_run else ''} $end",
             "$timescale 1ps $end",
             "$scope module power_test $end",
             "$scope module dut $end"]
    for name, width in PORTS:
        suffix = f" [{width - 1}:0]" if width > 1 else ""
        lines.append(f"$var wire {width} {codes[name]} {name}{suffix} $end")
    lines += ["$upscope $end", "$upscope $end", "$enddefinitions $end"]
    current = {}
    for time in sorted(events):
        changes = [(name, value) for name, value in events[time].items() if current.get(name) != value]
        if not changes:
            continue
        lines.append(f"#{time}")
        if time == 0:
            lines.append("$dumpvars")
        for name, value in sorted(changes, key=lambda change: codes[change[0]]):
            lines.append(value_text(name, value))
            current[name] = value
        if time == 0:
            lines.append("$end")
    missing = [name for name, _ in PORTS if name not in current]
    if missing:
        fail(f"no value for {', '.join(missing)}")
    lines.append(f"#{end}")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"power_test_vcd: wrote {out}, {args.cycles} cycles of clk_core ({end / 1000:.3f} ns)")


if __name__ == "__main__":
    main()
