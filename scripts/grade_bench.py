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
ORDERINGS = [
    ("    int w_restored;\n", "    int w_restored;\n    int quick_hold_ps;\n"),
    ("""      end else begin
        run_to(replay_base + w_to_n - 1);
        set_sclk(1'b1, 1.0);
""", """      end else if ($value$plusargs("quick_hold=%d", quick_hold_ps)) begin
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
