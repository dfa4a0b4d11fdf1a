#!/usr/bin/env python3
"""Tile testbench at another speed grade."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "ttd_tile_tb.sv"

# Periods in ns that the replacements below are worked out for, as the Makefile sets them
GRADE_PERIODS = {
    "150": {"PCLK_W_PERIOD": 6.667, "PCLK_N_PERIOD": 10.0, "SCLK_W_PERIOD": 10.0, "SCLK_N_PERIOD": 15.0},
}

# Clock timing of the bench, as written for the specification's grade, and its text at each grade.
# Every text must occur exactly once in the bench.
REPLACEMENTS = {
    "150": [
        # Sample clock half periods
        ("real sclk_half = 5.625;", "real sclk_half = 5.0;"),
        ("sclk_half = (slow ? 8.4375 : 5.625) * stretch;", "sclk_half = (slow ? 7.5 : 5.0) * stretch;"),

        # Processing clock half periods
        # pclk_w takes 3.3335 ns, half of 6.667 ns, so that a correct mux leaves no phase under 3.333 ns.
        ("#3.75;", "#3.3335;"),
        ("#5.625;", "#5.0;"),

        # Start phases within each clock period
        ("start_w = random.range(0, 749) / 100.0;", "start_w = random.range(0, 666) / 100.0;"),
        ("start_n = random.range(0, 1124) / 100.0;", "start_n = random.range(0, 999) / 100.0;"),
        ("start_s = random.range(0, 999) / 100.0;", "start_s = random.range(0, 888) / 100.0;"),

        # Overlap phase of the switch run
        # pclk_n rises 1.78 to 3.20 ns after a pclk_w edge, the 2.0 to 3.6 ns of the specification's grade
        # scaled by the ratio of the periods.
        ("start_n = start_w + 3.75 * random.range(0, 2) + random.range(200, 360) / 100.0;",
         "start_n = start_w + 3.3335 * random.range(0, 2) + random.range(178, 320) / 100.0;"),

        # One sclk period stretched by half a pclk_w cycle
        ("set_sclk(1'b0, 7.5 / 5.625);", "set_sclk(1'b0, 6.66675 / 5.0);"),
        ('"one sclk period stretched by 3.75 ns"', '"one sclk period stretched by 3.3335 ns"'),

        # Reset falls stepped by under half a pclk_w cycle
        ("held_write_trial(offset, 3.5 * k, step);", "held_write_trial(offset, 3.1 * k, step);"),
        ("32 resets from 0 to 108.5 ns", "32 resets from 0 to 96.1 ns"),

        # Watchdogs in sclk periods
        ("(lines + 2 * LATENCY + 100) * 2.0 * 16.875;", "(lines + 2 * LATENCY + 100) * 2.0 * 15.0;"),
        ("60 * BLOCK * 11.25 * 2.0;", "60 * BLOCK * 10.0 * 2.0;"),
        ("45 * BLOCK * 11.3 * 2.0;", "45 * BLOCK * 10.05 * 2.0;"),
        ("(4 * 32 * 150 + 40 * BLOCK) * 11.25 * 1.5;", "(4 * 32 * 150 + 40 * BLOCK) * 10.0 * 1.5;"),

        # Sample clock rates in the notes of the switch run
        ('"sclk lowered to 59.26 MHz, pclk_w still selected"', '"sclk lowered to 66.67 MHz, pclk_w still selected"'),
        ('"mode_sel lowered, sclk still at 59.26 MHz"', '"mode_sel lowered, sclk still at 66.67 MHz"'),
        ('"sclk raised to 88.89 MHz"', '"sclk raised to 100 MHz"'),
    ],
}

# Switch orderings that the specification allows and the switch run leaves out, for the margin
# measurement alone: +fast_back raises sclk in the slot after mode_sel falls, and +quick_hold=PS
# raises mode_sel one slot after sclk is lowered and drops it again PS later, raising sclk at once.
# +burst=KIND repeats a burst of select changes from block 8 on while the vectors last, with the
# mux's hold count in +hold_cycles and the slot of a block that aimed falls meet in +aim_slot.
# +free_phase starts pclk_n at a random phase instead of 2.0 to 3.6 ns after a pclk_w edge.
BURST_TASKS = """\
  // Burst orderings of the margin measurement
  realtime pclk_w_period;
  int hold_count;
  int aim_slot;
  int block_origin;

  task automatic switch_gap();
    #(random.range(5000, 100000) / 1000.0);
  endtask

  // Lower sclk at an edge and raise mode_sel 0 to 3 slots later
  task automatic burst_enter();
    wait_edge();
    set_sclk(1'b1, 1.0);
    repeat (random.range(0, 3)) wait_edge();
    random_delay();
    mode_sel = 1'b1;
  endtask

  // Drop mode_sel and raise sclk at the next edge
  task automatic burst_leave();
    mode_sel = 1'b0;
    wait_edge();
    set_sclk(1'b0, 1.0);
  endtask

  // Change mode_sel 3 or 5 times after its rise, 5 to 100 ns apart
  // Five changes are drawn again until they span at least 200 ns, as in the three quick switches
  // that overran the output buffer.
  task automatic burst_changes(int changes);
    int gap[5];
    int total;
    do begin
      total = 0;
      for (int k = 0; k < changes; k++) begin
        gap[k] = random.range(5000, 100000);
        total += gap[k];
      end
    end while (changes == 5 && total < 200000);
    burst_enter();
    for (int k = 0; k < changes; k++) begin
      #(gap[k] / 1000.0);
      mode_sel = !mode_sel;
    end
    wait_edge();
    set_sclk(1'b0, 1.0);
    bench_report::note($sformatf("burst: %0d changes of mode_sel in %0.3f ns", changes, total / 1000.0));
  endtask

  // Four switches of 40 to 200 ns in mode N, 5 to 15 slots apart
  task automatic burst_switches();
    for (int k = 0; k < 4; k++) begin
      if (k > 0) repeat (random.range(4, 14)) wait_edge();
      burst_enter();
      #(random.range(40000, 200000) / 1000.0);
      burst_leave();
    end
    bench_report::note("burst: four switches of 40 to 200 ns");
  endtask

  // Raise mode_sel and drop it cycles pclk_w periods later, in a chosen slot of a block
  // The slot is aim_slot after a block start, or a random one, and sclk must already be low.
  task automatic aimed_hold(int cycles);
    realtime edge_time;
    realtime period;
    realtime hold;
    realtime fall;
    int slot;
    int phase;
    wait_edge();
    edge_time = $realtime - 0.2;
    period = 2.0 * sclk_half;
    hold = (cycles + random.range(0, 99) / 100.0) * pclk_w_period;
    slot = edge_count + int'(hold / period) + 2;
    phase = aim_slot >= 0 ? aim_slot : random.range(0, BLOCK - 1);
    slot += ((block_origin + phase - slot) % BLOCK + BLOCK) % BLOCK;
    fall = edge_time + (slot - edge_count + random.range(5, 95) / 100.0) * period;
    #(fall - hold - $realtime);
    mode_sel = 1'b1;
    #(hold);
    mode_sel = 1'b0;
    bench_report::note($sformatf("burst: mode_sel dropped %0d pclk_w cycles after its rise, in slot %0d of a block",
                                 cycles, phase));
  endtask

  // One switch whose fall meets the start of the handover to pclk_n
  // mode_sel falls 0 to 4 pclk_w cycles past the hold count, so the synchronized select falls from
  // the commit edge, at which the pclk_w gate closes and pclk_n is requested, to four edges after
  // it, and the mux must finish the handover before it can return.
  task automatic aimed_switch();
    wait_edge();
    set_sclk(1'b1, 1.0);
    aimed_hold(hold_count + random.range(0, 4));
    wait_edge();
    set_sclk(1'b0, 1.0);
  endtask

  // Drop mode_sel in a chosen slot of a block after 2 to 3 blocks in mode N, and raise sclk at the next edge
  task automatic aimed_return();
    int phase;
    burst_enter();
    repeat (random.range(2 * BLOCK, 3 * BLOCK)) wait_edge();
    phase = aim_slot >= 0 ? aim_slot : random.range(0, BLOCK - 1);
    while ((edge_count - block_origin - phase) % BLOCK != 0) wait_edge();
    random_delay();
    burst_leave();
    bench_report::note($sformatf("burst: mode_sel dropped after mode N, in slot %0d of a block", phase));
  endtask

  // Hold mode_sel for the mux's hold count and 0 to 12 more pclk_w cycles, then drop it
  // The first high stretch is a short pair, or 2 to 3 blocks in mode N. After each fall sclk either
  // returns to the mode W rate and is lowered again 1 to 15 slots later, or stays low while
  // mode_sel rises again 5 to 100 ns later. With +aim the stretches after a return to the mode W
  // rate start in the slot that puts the fall into a chosen slot of a block.
  task automatic burst_hold(bit from_n, int repeats);
    int cycles;
    burst_enter();
    if (from_n) repeat (random.range(2 * BLOCK, 3 * BLOCK)) wait_edge();
    else switch_gap();
    mode_sel = 1'b0;
    switch_gap();
    mode_sel = 1'b1;
    for (int r = 0; r < repeats; r++) begin
      cycles = hold_count + random.range(0, 12);
      if (mode_sel) begin
        repeat (cycles) @(posedge pclk_w);
        #(pclk_w_period * random.range(0, 99) / 100.0);
        mode_sel = 1'b0;
        bench_report::note($sformatf("burst: mode_sel dropped %0d pclk_w cycles after its rise", cycles));
      end else begin
        aimed_hold(cycles);
      end
      if (r == repeats - 1 || random.range(0, 3) != 0) begin
        wait_edge();
        set_sclk(1'b0, 1.0);
        if (r < repeats - 1) begin
          repeat (random.range(0, 14)) wait_edge();
          if ($test$plusargs("aim")) begin
            wait_edge();
            set_sclk(1'b1, 1.0);
          end else begin
            burst_enter();
          end
        end
      end else begin
        switch_gap();
        mode_sel = 1'b1;
      end
    end
  endtask

  // Repeat one kind of burst from block 8 on, 1 to 3 blocks apart
  task automatic run_bursts(string kind, int first_strobe, int lines);
    realtime rise;
    int bursts;
    if (!$value$plusargs("hold_cycles=%d", hold_count)) hold_count = 128;
    if (!$value$plusargs("aim_slot=%d", aim_slot)) aim_slot = -1;
    block_origin = replay_base + first_strobe;
    @(posedge pclk_w);
    rise = $realtime;
    @(posedge pclk_w);
    pclk_w_period = $realtime - rise;
    bursts = 0;
    run_to(replay_base + first_strobe + 8 * BLOCK + random.range(0, BLOCK - 1));
    while (edge_count < replay_base + lines - 12 * BLOCK) begin
      case (kind)
        "changes3": burst_changes(3);
        "changes5": burst_changes(5);
        "switches": burst_switches();
        "single": aimed_switch();
        "return": aimed_return();
        "hold": burst_hold(1'b0, 4);
        "hold_n": burst_hold(1'b1, 3);
        default: begin
          bench_report::error({"unknown burst ", kind});
          return;
        end
      endcase
      bursts++;
      repeat (random.range(BLOCK, 3 * BLOCK)) wait_edge();
    end
    bench_report::note($sformatf("burst: %0d bursts of %s, hold count %0d, pclk_w period %0.3f ns", bursts, kind,
                                 hold_count, pclk_w_period));
  endtask

"""

ORDERINGS = [
    ("    int w_restored;\n", "    int w_restored;\n    int quick_hold_ps;\n    string burst_kind;\n"),
    ("""      end else begin
        run_to(replay_base + w_to_n - 1);
        set_sclk(1'b1, 1.0);
""", """      end else if ($value$plusargs("burst=%s", burst_kind)) begin
        run_bursts(burst_kind, first_strobe, lines);
      end else if ($value$plusargs("quick_hold=%d", quick_hold_ps)) begin
        run_to(replay_base + w_to_n - 1);
        set_sclk(1'b1, 1.0);
        wait_edge();
        random_delay();
        mode_sel = 1'b1;
        bench_report::note("ordering: mode_sel raised one slot after sclk was lowered");
        #(quick_hold_ps / 1000.0);
        mode_sel = 1'b0;
        set_sclk(1'b0, 1.0);
        bench_report::note("ordering: mode_sel lowered and sclk raised inside the handover");
      end else begin
        run_to(replay_base + w_to_n - 1);
        set_sclk(1'b1, 1.0);
"""),
    ("        run_to(replay_base + w_restored - 1);\n",
     "        if (!$test$plusargs(\"fast_back\")) run_to(replay_base + w_restored - 1);\n"),
    ("  // Replay a vector case, optionally switching W to N to W on the way\n",
     BURST_TASKS + "  // Replay a vector case, optionally switching W to N to W on the way\n"),
    ("    setup_clocks(1'b0, 1.0, 1'b1);\n", "    setup_clocks(1'b0, 1.0, !$test$plusargs(\"free_phase\"));\n"),
]

# Figures of the specification's grade that no line of the derived bench may keep outside its comments
SPECIFICATION_FIGURES = re.compile(r"(?<![\d.])(3\.75|5\.625|8\.4375|7\.5|11\.25|11\.3|16\.875|3\.5|108\.5|59\.26|88\.89)"
                                   r"(?![\d])")


def derive(grade, output, bench=BENCH, orderings=False):
    """Write the bench at a grade, with the extra switch orderings if asked. Returns the problems, none when it was written."""
    if orderings and grade == "133":
        return add_orderings(bench.read_text(), output, grade)
    if grade not in REPLACEMENTS:
        return [f"no replacements for grade {grade}, only for {', '.join(sorted(REPLACEMENTS))}"]

    # Hold the environment's periods to the ones the replacements are for
    problems = []
    for variable, period in GRADE_PERIODS[grade].items():
        given = os.environ.get(variable)
        if given is not None and abs(float(given) - period) > 1e-6:
            problems.append(f"grade {grade}: the environment sets {variable}={given}, "
                            f"and the bench is derived for {period:g} ns")
    if problems:
        return problems

    # Replace each text of the bench, found exactly once
    text = bench.read_text()
    for old, new in REPLACEMENTS[grade]:
        found = text.count(old)
        if found != 1:
            problems.append(f"{bench.name} holds '{old}' {found} times, not once")
    if problems:
        return problems

    # Look for a figure of the specification's grade outside the replaced texts, which a change of the bench has added
    rest = text
    for old, new in REPLACEMENTS[grade]:
        rest = rest.replace(old, "")
    for number, line in enumerate(rest.splitlines(), 1):
        match = SPECIFICATION_FIGURES.search(line.split("//", 1)[0])
        if match:
            problems.append(f"{bench.name} line {number} keeps {match.group(1)} of the specification's grade: "
                            f"{line.strip()[:100]}")
    if problems:
        return problems
    for old, new in REPLACEMENTS[grade]:
        text = text.replace(old, new)
    if orderings:
        return add_orderings(text, output, grade)

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(f"// Derived from {bench.name} for grade {grade} by scripts/grade_bench.py\n" + text)
    return []


def add_orderings(text, output, grade):
    """Write a bench with the extra switch orderings. Returns the problems, none when it was written."""
    problems = [f"the bench holds '{old.strip()[:60]}' {text.count(old)} times, not once"
                for old, new in ORDERINGS if text.count(old) != 1]
    if problems:
        return problems
    for old, new in ORDERINGS:
        text = text.replace(old, new)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(f"// Derived from ttd_tile_tb.sv for grade {grade} with extra switch orderings by scripts/grade_bench.py\n"
                      + text)
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("grade", help="grade to derive the bench for, such as 150")
    parser.add_argument("output", type=Path, help="file to write, outside tb/")
    parser.add_argument("--bench", type=Path, default=BENCH, help="bench to derive from, by default the locked one")
    parser.add_argument("--orderings", action="store_true", help="add the switch orderings of the margin measurement")
    args = parser.parse_args()

    if args.output.resolve().parent == BENCH.parent:
        sys.exit(f"FAIL  {args.output} is in tb/, which holds only the locked bench")
    print(f"deriving {args.output} from {args.bench} for grade {args.grade}")
    problems = derive(args.grade, args.output, args.bench, args.orderings)
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        sys.exit(1)
    print(f"wrote {args.output}: {len(REPLACEMENTS.get(args.grade, []))} texts of the clock timing replaced for grade {args.grade}")
    for old, new in REPLACEMENTS.get(args.grade, []):
        print(f"  {old}  ->  {new}")


if __name__ == "__main__":
    main()
