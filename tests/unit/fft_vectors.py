#!/usr/bin/env python3
"""FFT and IFFT unit test"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

import numpy

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fft  # noqa: E402

LATENCY = 72
FLUSH_FRAMES = 2
SANITY_LIMIT_LSB = 4.0
FFT_MAX = (1 << 15) - 1
FFT_MIN = -(1 << 15)
BIN_MAX = (1 << 19) - 1
BIN_MIN = -(1 << 19)

RTL = ["ttd_fft_stage.sv", "ttd_cmul.sv", "ttd_fft_twiddle64.sv", "ttd_fft_twiddle16.sv", "ttd_clock_gate.sv"]


def clip(value, low, high):
    return min(max(value, low), high)


# Build FFT input frames of every kind
def fft_frames(rng, count):
    frames = []
    kinds = []

    def add(kind, frame):
        frames.append(frame)
        kinds.append(kind)

    add("constant maximum", [(FFT_MAX, FFT_MAX)] * 64)
    add("constant minimum", [(FFT_MIN, FFT_MIN)] * 64)
    add("constant mixed", [(FFT_MAX, FFT_MIN)] * 64)
    add("alternating full scale", [(FFT_MAX, FFT_MIN) if n % 2 else (FFT_MIN, FFT_MAX) for n in range(64)])
    add("impulse", [(FFT_MIN, FFT_MAX) if n == 5 else (0, 0) for n in range(64)])
    add("zero", [(0, 0)] * 64)

    # Search for frames that saturate each step that can saturate
    wanted = {"twiddle64": 3, "stage3": 2, "twiddle16": 1, "stage4": 1}
    for _ in range(20000):
        if not wanted:
            break
        frame = [(rng.choice((FFT_MIN, FFT_MAX)), rng.choice((FFT_MIN, FFT_MAX))) for _ in range(64)]
        stats = fft.Counter()
        fft.fft64(frame, stats)
        hits = [name for name in stats.events if name in wanted]
        if hits:
            add("saturating full scale", frame)
            for name in hits:
                wanted[name] -= 1
                if wanted[name] == 0:
                    del wanted[name]

    while len(frames) < count:
        choice = rng.randrange(4)
        if choice == 0:
            add("random", [(rng.randint(FFT_MIN, FFT_MAX), rng.randint(FFT_MIN, FFT_MAX)) for _ in range(64)])
        elif choice == 1:
            add("random full scale", [(rng.choice((FFT_MIN, FFT_MAX)), rng.choice((FFT_MIN, FFT_MAX))) for _ in range(64)])
        elif choice == 2:
            k = rng.randrange(64)
            phase = rng.uniform(0, 2 * numpy.pi)
            tone = 32767 * numpy.exp(1j * (2 * numpy.pi * k * numpy.arange(64) / 64 + phase))
            add("tone", [(int(numpy.floor(v.real + 0.5)), int(numpy.floor(v.imag + 0.5))) for v in tone])
        else:
            add("small", [(rng.randint(-100, 100), rng.randint(-100, 100)) for _ in range(64)])
    return frames, kinds


# Build IFFT input frames of every kind
def ifft_frames(rng, count):
    frames = []
    kinds = []

    def add(kind, frame):
        frames.append(frame)
        kinds.append(kind)

    def random_signal():
        return [(rng.randint(FFT_MIN, FFT_MAX), rng.randint(FFT_MIN, FFT_MAX)) for _ in range(64)]

    def channel_sum(channels):
        return [(sum(c[k][0] for c in channels), sum(c[k][1] for c in channels)) for k in range(64)]

    def from_time(signal):
        spectrum = numpy.fft.fft(numpy.array([complex(a, b) for a, b in signal])) / 4
        return [(clip(int(numpy.floor(v.real + 0.5)), BIN_MIN, BIN_MAX),
                 clip(int(numpy.floor(v.imag + 0.5)), BIN_MIN, BIN_MAX)) for v in spectrum]

    add("coherent constant maximum", channel_sum([fft.fft64([(FFT_MAX, FFT_MAX)] * 64)] * 4))
    add("coherent constant minimum", channel_sum([fft.fft64([(FFT_MIN, FFT_MIN)] * 64)] * 4))
    for k in (1, 17, 45):
        tone = [(int(numpy.floor(32767 * numpy.cos(2 * numpy.pi * k * n / 64) + 0.5)),
                 int(numpy.floor(32767 * numpy.sin(2 * numpy.pi * k * n / 64) + 0.5))) for n in range(64)]
        add("coherent tone", channel_sum([fft.fft64(tone)] * 4))
    add("single bin maximum", [(BIN_MAX, BIN_MAX) if k == 9 else (0, 0) for k in range(64)])
    add("single bin minimum", [(BIN_MIN, BIN_MIN) if k == 50 else (0, 0) for k in range(64)])
    add("zero", [(0, 0)] * 64)

    while len(frames) < count:
        choice = rng.randrange(5)
        if choice == 0:
            add("four channels", channel_sum([fft.fft64(random_signal()) for _ in range(4)]))
        elif choice == 1:
            add("coherent full scale", channel_sum([fft.fft64(
                [(rng.choice((FFT_MIN, FFT_MAX)), rng.choice((FFT_MIN, FFT_MAX))) for _ in range(64)])] * 4))
        elif choice == 2:
            add("full scale output", from_time(
                [(rng.choice((FFT_MIN, FFT_MAX)), rng.choice((FFT_MIN, FFT_MAX))) for _ in range(64)]))
        elif choice == 3:
            add("random output", from_time(random_signal()))
        else:
            add("random bins", [(rng.randint(BIN_MIN, BIN_MAX), rng.randint(BIN_MIN, BIN_MAX)) for _ in range(64)])
    return frames, kinds


# Build operands for both W16 multiplies
def twiddle16_vectors(rng, count):
    """Every position with every pair of extreme parts, then random operands."""

    def extremes(width):
        low = -(1 << (width - 1))
        high = (1 << (width - 1)) - 1
        return [low, low + 1, -1, 0, 1, high]

    def random_part(width):
        if rng.randrange(4) == 0:
            return rng.choice(extremes(width))
        return rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)

    forward_edges = extremes(18)
    inverse_edges = extremes(21)
    vectors = []
    for position in range(16):
        for re_index in range(len(forward_edges)):
            for im_index in range(len(forward_edges)):
                vectors.append((position, (forward_edges[re_index], forward_edges[im_index]),
                                (inverse_edges[re_index], inverse_edges[im_index])))
    while len(vectors) < count:
        vectors.append((rng.randrange(16), (random_part(18), random_part(18)), (random_part(21), random_part(21))))
    return vectors


def twiddle16_lines(vectors):
    """The operands follow their position by a cycle, and the product follows them by two."""
    stimulus = []
    expected = []
    for line in range(len(vectors) + 3):
        position = vectors[line][0] if line < len(vectors) else 0
        forward, inverse = vectors[line - 1][1:] if 1 <= line <= len(vectors) else ((0, 0), (0, 0))
        stimulus.append("%d %d %d %d %d" % (position, forward[0], forward[1], inverse[0], inverse[1]))
        if line >= 3:
            position, forward, inverse = vectors[line - 3]
            forward = fft.cmul(forward, fft.FORWARD_TW16[position], fft.TWIDDLE_SHIFT, 18)
            inverse = fft.cmul(inverse, fft.INVERSE_TW16[position], fft.TWIDDLE_SHIFT, 21)
            expected.append("1 %d %d %d %d" % (forward[0], forward[1], inverse[0], inverse[1]))
        else:
            expected.append("0 0 0 0 0")
    return stimulus, expected


# Lay frames out in cycles with idle gaps
def schedule(rng, frame_count):
    """Return the idle cycles after each frame and the frames that also pause inside."""
    gaps = []
    for index in range(frame_count):
        if index % 6 == 1:
            gaps.append(2)
        elif index % 6 == 3:
            gaps.append(30)
        elif index % 6 == 4:
            gaps.append(0)
        elif index % 6 == 5:
            gaps.append(rng.randint(0, 40))
        else:
            gaps.append(8)
    paused = {index for index in range(frame_count) if index % 11 == 7}
    return gaps, paused


def stimulus_lines(rng, frames, gaps, paused, with_index):
    lines = []
    lead_in = 5

    def line(valid, first, position, value):
        fields = [valid, first]
        if with_index:
            fields.append(fft.bit_reverse(position) if valid else 0)
        fields += [value[0], value[1]]
        lines.append(" ".join(str(v) for v in fields))

    for _ in range(3):
        line(0, 0, 0, (0, 0))

    # Send samples before the first frame, which must not disturb it
    for position in range(lead_in):
        line(1, 0, position, (rng.randint(-9999, 9999), rng.randint(-9999, 9999)))
    line(0, 0, 0, (0, 0))

    for index, frame in enumerate(frames):
        for position, value in enumerate(frame):
            if index in paused and position % 16 == 9:
                for _ in range(rng.randint(1, 3)):
                    line(0, 0, 0, (0, 0))
            line(1, 1 if position == 0 else 0, position, value)
        for _ in range(gaps[index]):
            line(0, 0, 0, (0, 0))
    return lines, lead_in


def expected_lines(outputs, checked_frames, lead_in, total_valid, natural_order):
    lines = []
    for valid_index in range(total_valid):
        position = valid_index - lead_in - LATENCY
        if position < 0:
            lines.append("0 0 0 0 0")
            continue
        frame, offset = divmod(position, 64)
        first = 1 if offset == 0 else 0
        index = offset if natural_order else fft.bit_reverse(offset)
        if frame < checked_frames:
            value = outputs[frame][index]
            lines.append("%d 1 %d %d %d" % (first, index, value[0], value[1]))
        else:
            lines.append("%d 0 0 0 0" % first)
    return lines


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Compare the models with floating point
def fft_sanity(frames):
    worst = 0.0
    saturated = 0
    for frame in frames:
        stats = fft.Counter()
        bins = fft.fft64(frame, stats)
        if stats.events:
            saturated += 1
            continue
        ideal = numpy.fft.fft(numpy.array([complex(a, b) for a, b in frame])) / 16
        for k in range(64):
            worst = max(worst, abs(bins[k][0] - ideal[k].real), abs(bins[k][1] - ideal[k].imag))
    return worst, saturated


def ifft_sanity(frames):
    worst = 0.0
    fitting = 0
    internal = 0
    for frame in frames:
        ideal = numpy.fft.ifft(numpy.array([complex(a, b) for a, b in frame])) * 64 / 16
        if numpy.max(numpy.abs(ideal.real)) > FFT_MAX or numpy.max(numpy.abs(ideal.imag)) > FFT_MAX:
            continue
        fitting += 1
        stats = fft.Counter()
        outputs = fft.ifft64(frame, stats)
        if any(name != "stage6" for name in stats.events):
            internal += 1
        for n in range(64):
            worst = max(worst, abs(outputs[n][0] - ideal[n].real), abs(outputs[n][1] - ideal[n].imag))
    return worst, fitting, internal


def saturation_summary(frames, transform):
    stats = fft.Counter()
    for frame in frames:
        transform(frame, stats)
    return ", ".join("%s %d" % item for item in sorted(stats.events.items())) or "none"


def build_and_run(name, top_file, out_dir, cell_models):
    object_dir = os.path.join(out_dir, name + "_obj")
    sources = [os.path.join(ROOT, "tests", "unit", name + "_tb.sv")]
    sources += [os.path.join(ROOT, "rtl", f) for f in [top_file] + [f for f in RTL if f != top_file]] + cell_models
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-SPECIFYIGN", "-j", "2", "--top-module", name + "_tb",
               "-Mdir", object_dir, "-o", name + "_tb"] + sources
    print("building %s" % name, flush=True)
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-3000:] + build.stderr[-3000:])
        return False
    print("running %s" % name, flush=True)
    run = subprocess.run([os.path.join(object_dir, name + "_tb"), "+vectors=" + out_dir],
                         capture_output=True, text=True)
    with open(os.path.join(out_dir, name + "_tb.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith(name) or " passed, " in line or "Error" in line:
            print("  " + line)
    return run.returncode == 0


# Run the FFT beside a patched copy of itself across resets
def compare_patched(patches, out_dir, cell_models, seed):
    copy = os.path.join(out_dir, "patched")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
    for patch in patches:
        print("applying %s" % os.path.relpath(patch, ROOT), flush=True)
        with open(patch) as handle:
            applied = subprocess.run(["patch", "-s", "-p1", "-d", copy], stdin=handle, capture_output=True, text=True)
        if applied.returncode != 0:
            print(applied.stdout + applied.stderr)
            return False

    # Rename the copy's modules so that both transforms build into one model
    modules = ["ttd_fft64"] + [name[:-3] for name in RTL]
    pattern = re.compile(r"\b(%s)\b" % "|".join(modules))
    sources = [os.path.join(ROOT, "tests", "unit", "fft64_reset_tb.sv")]
    sources += [os.path.join(ROOT, "rtl", name) for name in ["ttd_fft64.sv"] + RTL]
    for name in ["ttd_fft64.sv"] + RTL:
        renamed = os.path.join(copy, name[:-3] + "_patched.sv")
        with open(os.path.join(copy, "rtl", name)) as handle:
            text = pattern.sub(r"\1_patched", handle.read())
        with open(renamed, "w") as handle:
            handle.write(text)
        sources.append(renamed)

    object_dir = os.path.join(out_dir, "fft64_reset_obj")
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-SPECIFYIGN", "-j", "2",
               "--top-module", "fft64_reset_tb", "-Mdir", object_dir, "-o", "fft64_reset_tb"] + sources + cell_models
    print("building fft64_reset", flush=True)
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-3000:] + build.stderr[-3000:])
        return False
    print("running fft64_reset, seed %d" % seed, flush=True)
    run = subprocess.run([os.path.join(object_dir, "fft64_reset_tb"), "+seed=%d" % seed], capture_output=True, text=True)
    with open(os.path.join(out_dir, "fft64_reset_tb.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        print("  " + line)
    return run.returncode == 0


def main():
    parser = argparse.ArgumentParser(description="Check ttd_fft64, ttd_ifft64 and the W16 multiply against model/fft.py.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit"))
    parser.add_argument("--frames", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-simulation", action="store_true")
    parser.add_argument("--cell-model", action="append",
                        help="Verilog model of sg13g2_slgcp_1 (default: the PDK's cell library)")
    parser.add_argument("--patch", action="append",
                        help="compare the FFT on a copy of rtl/ with this patch against the original across resets, "
                             "in place of the other tests")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    results = []
    cell_models = args.cell_model or [
        os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell",
                     "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]

    if args.patch:
        results.append(compare_patched([os.path.abspath(p) for p in args.patch], args.out, cell_models, args.seed))
        print("%d passed, %d failed" % (results.count(True), results.count(False)))
        return 0 if all(results) else 1

    # Write the FFT vectors
    frames, _ = fft_frames(rng, args.frames)
    flush = [[(rng.randint(FFT_MIN, FFT_MAX), rng.randint(FFT_MIN, FFT_MAX)) for _ in range(64)]
             for _ in range(FLUSH_FRAMES)]
    gaps, paused = schedule(rng, len(frames) + FLUSH_FRAMES)
    lines, lead_in = stimulus_lines(rng, frames + flush, gaps, paused, with_index=False)
    outputs = [fft.fft64(frame) for frame in frames]
    total_valid = sum(1 for line in lines if line.startswith("1"))
    write(os.path.join(args.out, "fft_stimulus.txt"), lines)
    write(os.path.join(args.out, "fft_expected.txt"),
          expected_lines(outputs, len(frames), lead_in, total_valid, natural_order=False))
    print("fft vectors: %d frames, gaps %s, saturation %s" % (
        len(frames), sorted(set(gaps)), saturation_summary(frames, fft.fft64)), flush=True)

    # Write the IFFT vectors
    inverse_frames, _ = ifft_frames(rng, args.frames)
    inverse_flush = [[(rng.randint(BIN_MIN, BIN_MAX), rng.randint(BIN_MIN, BIN_MAX)) for _ in range(64)]
                     for _ in range(FLUSH_FRAMES)]
    gaps, paused = schedule(rng, len(inverse_frames) + FLUSH_FRAMES)
    in_order = [[frame[fft.bit_reverse(p)] for p in range(64)] for frame in inverse_frames + inverse_flush]
    lines, lead_in = stimulus_lines(rng, in_order, gaps, paused, with_index=True)
    outputs = [fft.ifft64(frame) for frame in inverse_frames]
    total_valid = sum(1 for line in lines if line.startswith("1"))
    write(os.path.join(args.out, "ifft_stimulus.txt"), lines)
    write(os.path.join(args.out, "ifft_expected.txt"),
          expected_lines(outputs, len(inverse_frames), lead_in, total_valid, natural_order=True))
    print("ifft vectors: %d frames, saturation %s" % (
        len(inverse_frames), saturation_summary(inverse_frames, fft.ifft64)), flush=True)

    # Write the W16 multiply vectors
    vectors = twiddle16_vectors(rng, 8 * args.frames * 16)
    lines, expected = twiddle16_lines(vectors)
    write(os.path.join(args.out, "twiddle16_stimulus.txt"), lines)
    write(os.path.join(args.out, "twiddle16_expected.txt"), expected)
    print("twiddle16 vectors: %d operands for each direction" % len(vectors), flush=True)

    # Check the models against floating point
    worst, saturated = fft_sanity(frames)
    ok = worst <= SANITY_LIMIT_LSB
    print("fft64 against DFT/16: worst error %.2f LSB over %d frames (%d saturating frames left out)" % (
        worst, len(frames) - saturated, saturated), flush=True)
    results.append(ok)
    worst, fitting, internal = ifft_sanity(inverse_frames)
    ok = worst <= SANITY_LIMIT_LSB and internal == 0
    print("ifft64 against IDFT/16: worst error %.2f LSB over %d frames whose output fits, "
          "%d of them saturated inside" % (worst, fitting, internal), flush=True)
    results.append(ok)

    # Simulate both units
    if not args.no_simulation:
        results.append(build_and_run("fft64", "ttd_fft64.sv", args.out, cell_models))
        results.append(build_and_run("ifft64", "ttd_ifft64.sv", args.out, cell_models))
        results.append(build_and_run("fft_twiddle16", "ttd_fft_twiddle16.sv", args.out, cell_models))
        results.append(build_and_run("fft_stage_banks", "ttd_fft_stage.sv", args.out, cell_models))

    print("%d passed, %d failed" % (results.count(True), results.count(False)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
