"""Shared parts of the project's own checks."""

import os
import re
import shlex
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Build folder of the layouts that the checks read: the flow's own, or that of a release made by a
# change of a routed level, whose folder holds both levels, the hand-off and the sign-off reports
BUILD = Path(os.environ.get("TTD_BUILD") or ROOT / "build").resolve()

# Clock periods of the speed grade, which the constraints read from the environment
# The checks take CHECK_GRADE and the grade's four periods from make. A run without them times at the
# defaults of ttd_grade.sdc, which are the specification's grade.
SPEC_GRADE = "133"
PERIOD_VARIABLES = {"pclk_w": "PCLK_W_PERIOD", "pclk_n": "PCLK_N_PERIOD", "sclk_w": "SCLK_W_PERIOD",
                    "sclk_n": "SCLK_N_PERIOD"}
GRADE_SDC = ROOT / "constraints" / "ttd_grade.sdc"


def read_grade():
    """Name and periods (ns) of the grade from the environment, or the defaults of the constraints."""
    name = os.environ.get("CHECK_GRADE")
    given = {clock: os.environ[variable] for clock, variable in PERIOD_VARIABLES.items() if variable in os.environ}
    if name is None and not given:
        match = re.search(r"foreach \{name period\} \{([^}]*)\}", GRADE_SDC.read_text())
        defaults = dict(zip(*[iter(match.group(1).split())] * 2)) if match else {}
        if sorted(defaults) != sorted(PERIOD_VARIABLES.values()):
            sys.exit(f"FAIL  {GRADE_SDC.name} lists no default for each of {', '.join(PERIOD_VARIABLES.values())}")
        given = {clock: defaults[variable] for clock, variable in PERIOD_VARIABLES.items()}
        name = SPEC_GRADE
    elif name is None:
        sys.exit(f"FAIL  the environment sets {', '.join(PERIOD_VARIABLES[clock] for clock in given)} "
                 f"without CHECK_GRADE, so the grade has no name")
    elif len(given) != len(PERIOD_VARIABLES):
        missing = [variable for clock, variable in PERIOD_VARIABLES.items() if clock not in given]
        sys.exit(f"FAIL  CHECK_GRADE is {name}, and the environment sets no {', '.join(missing)}")
    try:
        periods = {clock: float(value) for clock, value in given.items()}
    except ValueError:
        sys.exit(f"FAIL  grade {name}: a period is not a number: {given}")
    return name, periods


GRADE, PERIODS = read_grade()
CHECKS = BUILD / "checks" / GRADE


def grade_summary():
    """One line that names the grade and its periods."""
    return (f"grade {GRADE}: pclk_w {PERIODS['pclk_w']:g} ns, pclk_n {PERIODS['pclk_n']:g} ns, "
            f"sclk {PERIODS['sclk_w']:g} ns in mode W and {PERIODS['sclk_n']:g} ns in mode N")


def grade_name(level):
    """Name of a level's sign-off run and hand-off constraints at the grade, such as ttd_tile_150."""
    return level if GRADE == SPEC_GRADE else f"{level}_{GRADE}"


def expected_period(clock, mode):
    """Period of a clock in a mode at the grade, or None for a clock that the grade does not set."""
    if clock in ("pclk_w", "pclk_n"):
        return PERIODS[clock]
    if clock == "pclk" and mode in ("w", "n"):
        return PERIODS[f"pclk_{mode}"]
    if clock == "sclk":
        return PERIODS["sclk_n" if mode == "n" else "sclk_w"]
    return None


def period_problems(found, where):
    """Clocks whose period differs from the grade's, from (mode, clock, period) triples."""
    problems = []
    for mode, clock, period in found:
        expected = expected_period(clock, mode)
        if expected is not None and abs(period - expected) > 0.0005:
            problems.append(f"{where}: mode {mode} {clock} has a period of {period:g} ns, "
                            f"{expected:g} ns at grade {GRADE}")
    return problems

# Stages that write a netlist, the latest first
STAGES = ["final", "9_route", "8_global_route", "7_clock_tree", "6_place", "5_scan_stitch"]

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
               KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_MODELS = [KIT / f"sg13g2_sram/verilog/{SRAM}.v",
               KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def latest(level, suffix, stages=STAGES):
    """The file of the latest stage of a level that exists, or None."""
    for stage in stages:
        path = BUILD / level / f"{stage}.{suffix}"
        if path.exists():
            return path
    return None


def module_ports(netlist):
    """Direction and width of each port of the first module in a netlist."""
    ports = {}
    with open(netlist) as text:
        for line in text:
            match = re.match(r"\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high is not None else 1
                ports[name] = (direction, width)
            elif ports and re.match(r"\s*(wire|sg13g2_|RM_|ttd_)", line):
                break
    return ports


def count_cells(netlist, pattern):
    """Number of instances whose master matches a pattern."""
    expression = re.compile(rf"^\s*({pattern})\s+\S")
    with open(netlist) as text:
        return sum(1 for line in text if expression.match(line))


def chain_lengths(path):
    """Chain lengths from the flow's chain list (lines 'chain N ROOT LENGTH')."""
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) (\S+) (\d+)$", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
    return [lengths[number] for number in sorted(lengths)]


def simulator():
    """Command of the simulator wrapper, from SIM_RUN or the project default."""
    return shlex.split(os.environ.get("SIM_RUN", str(ROOT / "tools" / "simulate.sh")))


def timer():
    """Command of the timer wrapper, from TIMER_RUN or the project default."""
    return shlex.split(os.environ.get("TIMER_RUN", str(ROOT / "tools" / "timer.sh")))


# Lines of a run that are shown as it goes
PROGRESS = ("[", "SCAN", "RESET", "FIGURE", "MONITOR", "BENCH", "ERROR", "Error", "error")


def run_logged(command, log, timeout, env=None, shown=PROGRESS, cwd=ROOT):
    """Run a tool, echo its progress lines and keep the whole log."""
    log.parent.mkdir(parents=True, exist_ok=True)
    print(f"running {Path(str(command[0])).name}, log in {log}", flush=True)
    lines = []
    process = subprocess.Popen([str(c) for c in command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, cwd=cwd, env={**os.environ, **(env or {})})
    timer_thread = threading.Timer(timeout, process.kill)
    timer_thread.start()
    with open(log, "w") as out:
        for line in process.stdout:
            out.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(shown):
                print("  " + line.rstrip(), flush=True)
    process.wait()
    expired = not timer_thread.is_alive()
    timer_thread.cancel()
    if expired:
        lines.append(f"stopped after {timeout} s")
        print(f"  stopped after {timeout} s", flush=True)
        return 124, lines
    return process.returncode, lines


def simulate(arguments, log, timeout):
    """Run the simulator wrapper."""
    return run_logged(simulator() + list(arguments), log, timeout)


# Stages with a placement that the timer can read, the latest first
TIMED_STAGES = ["final", "9_route", "8_global_route", "7_clock_tree", "6_place"]
TREE_STAGES = {"final", "9_route", "8_global_route", "7_clock_tree"}


def level_view(level, stage, netlist, spef, work, corner=None, timeout=1800):
    """Netlist and parasitics of one level: the corner's or a stage's own SPEF, or an estimate from its placement."""
    folder = BUILD / level
    if netlist:
        if not spef:
            return None, f"{level}: a netlist was given without its SPEF"
        # A given SPEF may name its corner as {corner}
        if "{corner}" in spef:
            if not corner:
                return None, f"{level}: {spef} names a corner, and this check has none"
            spef = spef.replace("{corner}", corner)
        if not Path(spef).exists():
            return None, f"{level}: no SPEF {spef}"
        return {"netlist": Path(netlist), "spef": Path(spef), "stage": Path(netlist).stem,
                "parasitics": f"given in {spef}"}, None
    if stage is None:
        stage = next((s for s in TIMED_STAGES if (folder / f"{s}.v").exists()
                      and ((folder / f"{s}.spef").exists() or (folder / f"{s}.odb").exists())), None)
        if stage is None:
            return None, f"{level}: no placed or routed stage in {folder}"
    view = {"netlist": folder / f"{stage}.v", "stage": stage}
    if not view["netlist"].exists():
        return None, f"{level}: no netlist {view['netlist']}"
    corner_spef = folder / "spef" / f"{level}_{corner}.spef"
    if stage == "final" and corner and corner_spef.exists():
        view["spef"] = corner_spef
        view["parasitics"] = f"extracted at the {corner} corner, {corner_spef}"
        return view, None
    if (folder / f"{stage}.spef").exists():
        view["spef"] = folder / f"{stage}.spef"
        view["parasitics"] = f"extracted, {view['spef']}"
        return view, None

    # Estimate the parasitics of a stage before routing from its placement
    view["spef"] = work / f"{level}_{stage}_estimate.spef"
    env = {"LEVEL": level, "BUILD_DIR": str(folder), "FLOW_SDC": str(ROOT / "constraints" / f"{level}_w.sdc"),
           "STAGE": stage, "SPEF": str(view["spef"])}
    code, _ = run_logged(timer() + [ROOT / "scripts" / "estimate_parasitics.tcl"], work / f"{level}_{stage}_estimate.log",
                         timeout, env, shown=("wrote", "Error", "[ERROR"))
    if code != 0 or not view["spef"].exists():
        return None, f"{level}: the parasitic estimate of {stage} failed"
    view["parasitics"] = f"estimated from the placement of {stage}.odb"
    return view, None


# Timer script that runs a check's own script, then prints the period of every clock in each mode
PERIOD_SESSION = """\
# {name} with the clock periods of the session
source {script}
foreach mode $modes {{
  set_mode $mode
  foreach clock [all_clocks] {{
    puts "PERIOD $mode [get_name $clock] [get_property $clock period]"
  }}
}}
"""


def period_session(script, work, name):
    """Write the timer script that runs a check's script and reports the periods that its session read."""
    wrapper = work / f"{name}_session.tcl"
    wrapper.write_text(PERIOD_SESSION.format(name=name, script=script))
    return wrapper


def session_periods(lines, where):
    """Print the clock periods that a session reported, and return the ones that miss the grade."""
    found = []
    for line in lines:
        match = re.match(r"PERIOD (\S+) (\S+) (-?[\d.]+)$", line)
        if match:
            found.append((match.group(1), match.group(2), float(match.group(3))))
    if not found:
        return [f"{where}: the session reported no clock period"]
    modes = {}
    for mode, clock, period in found:
        modes.setdefault(mode, []).append(f"{clock} {period:g}")
    print(f"{where}: periods read, " + "; ".join(f"{mode}: {', '.join(clocks)}" for mode, clocks in modes.items()))
    return period_problems(found, where)


def add_view_arguments(parser):
    for level in ("tile", "channel"):
        parser.add_argument(f"--{level}-stage", help=f"stage of the {level}, by default the latest that exists")
        parser.add_argument(f"--{level}-netlist", help=f"{level} netlist, in place of a stage")
        parser.add_argument(f"--{level}-spef", help=f"parasitics of the {level} netlist")


def flat_views(args, work, corner=None):
    """Both levels for a flat run at one corner, and the environment of the flat session."""
    tile, problem = level_view("ttd_tile", args.tile_stage, args.tile_netlist, args.tile_spef, work, corner)
    if problem:
        return None, problem
    channel, problem = level_view("ttd_channel", args.channel_stage, args.channel_netlist, args.channel_spef, work,
                                  corner)
    if problem:
        return None, problem
    for name, view in (("tile", tile), ("channel", channel)):
        print(f"{name}: {view['netlist']}, parasitics {view['parasitics']}")
    tree = tile["stage"] in TREE_STAGES
    if not tree:
        print(f"note: the tile has no clock tree at {tile['stage']}")
    return {"TILE_NETLIST": str(tile["netlist"]), "TILE_SPEF": str(tile["spef"]),
            "CHANNEL_NETLIST": str(channel["netlist"]), "CHANNEL_SPEF": str(channel["spef"]),
            "CLOCK_TREE_BUILT": "1" if tree else "0"}, None


def verdict(name, failures):
    """Print the closing line and exit."""
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"{name}: FAIL ({len(failures)} failed)")
        sys.exit(1)
    print(f"{name}: PASS")
    sys.exit(0)
