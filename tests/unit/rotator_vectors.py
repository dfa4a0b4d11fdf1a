#!/usr/bin/env python3
"""Calibration and rotator unit test"""

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rotator  # noqa: E402

BIN_MAX = (1 << 17) - 1
BIN_MIN = -(1 << 17)
COEF_MAX = (1 << 15) - 1
COEF_MIN = -(1 << 15)
DELAY_CORNERS = [0, 4096, 1, 4095, 2048, 1024, 64]
BIN_CORNERS = [BIN_MAX, BIN_MIN, 0, 1, -1]
COEF_CORNERS = [(COEF_MAX, COEF_MAX), (COEF_MIN, COEF_MIN), (COEF_MAX, COEF_MIN), (COEF_MIN, COEF_MAX),
                (16384, 0), (0, 16384), (-16384, 0), (0, 0)]

RTL = ["ttd_calibration.sv", "ttd_rotator.sv", "ttd_cordic_stage.sv", "ttd_cmul.sv", "ttd_sram_2p.sv",
       "ttd_clock_gate.sv"]

# Behaviour of the two-port macro as far as the wrapper uses it, for simulation only
SRAM_MODEL = """// Two-port SRAM simulation model
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [7:0] A_ADDR, A_BIST_ADDR,
  input  logic [31:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM,
  output logic [31:0] A_DOUT,
  input  logic B_CLK, B_MEN, B_WEN, B_REN, B_DLY, B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input  logic [7:0] B_ADDR, B_BIST_ADDR,
  input  logic [31:0] B_DIN, B_BM, B_BIST_DIN, B_BIST_BM,
  output logic [31:0] B_DOUT
);
  logic [31:0] memory [256];
  assign A_DOUT = '0;
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= A_DIN;
    end
  end
  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_REN) begin
      B_DOUT <= memory[B_ADDR];
    end
  end
endmodule
"""


def word(pair):
    return ((pair[0] & 0xFFFF) << 16) | (pair[1] & 0xFFFF)


def random_bin(rng):
    draw = rng.random()
    if draw < 0.2:
        return rng.choice(BIN_CORNERS), rng.choice(BIN_CORNERS)
    if draw < 0.5:
        return rng.randint(BIN_MIN, BIN_MAX), rng.randint(BIN_MIN, BIN_MAX)
    return rng.randint(-32768, 32767), rng.randint(-32768, 32767)


def random_coefficient(rng):
    if rng.random() < 0.3:
        return rng.choice(COEF_CORNERS)
    return rng.randint(COEF_MIN, COEF_MAX), rng.randint(COEF_MIN, COEF_MAX)


# Build the cycle-by-cycle stimulus
def stimulus(rng, bins):
    lines = []

    # Load every coefficient address, one write every other cycle
    for address in range(256):
        lines.append(dict(valid=0, write=1, address=address, data=word(random_coefficient(rng))))
        lines.append(dict(valid=0, write=0))

    # Bins with gaps, corner delays and bin numbers, and writes now and then
    corner_bins = [32, 31, 0, 63, 1]
    count = 0
    while count < bins:
        if rng.random() < 0.1:
            lines.append(dict(valid=0, write=0))
            continue
        index = rng.choice(corner_bins) if rng.random() < 0.2 else rng.randint(0, 63)
        delay = rng.choice(DELAY_CORNERS) if rng.random() < 0.3 else rng.randint(0, 4096)
        re, im = random_bin(rng)
        lines.append(dict(valid=1, index=index, page=rng.randint(0, 3), delay=delay, re=re, im=im, write=0))
        count += 1

    # Writes after every 17th line, every third of them aimed at the next line's read
    for position in range(512, len(lines) - 2, 17):
        following = lines[position + 1]
        if following["valid"] and position % 3 == 0:
            address = following["page"] * 64 + following["index"]
        else:
            address = rng.randint(0, 255)
        lines[position].update(write=1, address=address, data=word(random_coefficient(rng)))
        if position % 5 == 0:
            lines[position + 1].update(write=1, address=rng.randint(0, 255), data=word(random_coefficient(rng)))
    return lines


# Follow the coefficient table as the calibration writes it
def expected(lines):
    table = [None] * 256
    arrival = None
    held = None
    calibrated = []
    rotated = []
    collisions = 0
    for line in lines:
        read = line["page"] * 64 + line["index"] if line["valid"] else None
        if read is not None:
            coefficient = rotator.split_coefficient(table[read])
            cal = rotator.calibrate((line["re"], line["im"]), coefficient)
            calibrated.append(cal)
            rotated.append((line["index"],) + rotator.rotate(cal, line["index"], line["delay"]))
        head = held if held is not None else arrival
        collision = head is not None and head[0] == read
        collisions += collision
        if head is not None and not collision:
            table[head[0]] = head[1]
        if held is not None:
            if collision and arrival is not None:
                raise RuntimeError("stimulus loses a coefficient write")
            held = held if collision else arrival
        elif arrival is not None and collision:
            held = arrival
        arrival = (line["address"], line["data"]) if line["write"] else None
    return calibrated, rotated, collisions


def write(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join(str(value) for value in row) + "\n")


def build_and_run(out_dir, cell_models, rtl_dir):
    object_dir = os.path.join(out_dir, "rotator_obj")
    model_path = os.path.join(out_dir, "sram_model.sv")
    with open(model_path, "w") as handle:
        handle.write(SRAM_MODEL)
    sources = [os.path.join(ROOT, "tests", "unit", "rotator_tb.sv")]
    sources += [os.path.join(rtl_dir, name) for name in RTL] + [model_path] + cell_models
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "--top-module",
               "rotator_tb", "-Mdir", object_dir, "-o", "rotator_tb"] + sources
    print("building rotator_tb", flush=True)
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-3000:] + build.stderr[-3000:])
        return False
    print("running rotator_tb", flush=True)
    run = subprocess.run([os.path.join(object_dir, "rotator_tb"), "+vectors=" + out_dir],
                         capture_output=True, text=True)
    with open(os.path.join(out_dir, "rotator_tb.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    for line in (run.stdout + run.stderr).splitlines():
        if line.startswith("rotator_tb") or " passed, " in line or "rror" in line:
            print("  " + line)
    return run.returncode == 0


def main():
    parser = argparse.ArgumentParser(description="Check ttd_calibration and ttd_rotator against model/rotator.py.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "channel_unit"))
    parser.add_argument("--bins", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-simulation", action="store_true")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL under test")
    parser.add_argument("--cell-model", action="append",
                        help="Verilog model of sg13g2_slgcp_1 (default: the PDK's cell library)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    # Write the vectors
    lines = stimulus(rng, args.bins)
    calibrated, rotated, collisions = expected(lines)
    rows = [(line["valid"], line.get("index", 0), line.get("page", 0), line.get("delay", 0), line.get("re", 0),
             line.get("im", 0), line["write"], line.get("address", 0), line.get("data", 0)) for line in lines]
    write(os.path.join(args.out, "rotator_stimulus.txt"), rows)
    write(os.path.join(args.out, "rotator_calibrated.txt"), calibrated)
    write(os.path.join(args.out, "rotator_expected.txt"), rotated)
    saturated = sum(1 for value in calibrated if BIN_MIN in value or BIN_MAX in value)
    print("rotator vectors: %d cycles, %d bins, %d saturated calibrations, %d write collisions" % (
        len(lines), len(rotated), saturated, collisions), flush=True)

    results = []
    if not args.no_simulation:
        cell_models = args.cell_model or [
            os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell",
                         "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
        results.append(build_and_run(args.out, cell_models, args.rtl))

    print("%d passed, %d failed" % (results.count(True), results.count(False)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
