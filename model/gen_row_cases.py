#!/usr/bin/env python3
"""Row header test vectors"""

import argparse
import os
import sys

from gen_cases import (CASES, Case, coefficient_words, delay_header, format_expected, header, pack_stimulus,
                       page_header, unit_circle)
from ttd_model import (BLOCK, CHANNELS, LATENCY, ROW_BIT, SIZE, TYPE_COEFFICIENT, TYPE_DELAY, TYPE_PAGE, Output,
                       TileModel, parse_packets)

# Bit 167 of a stimulus word, 0 in the tile's own cases, holds prst_n low for the slot in these
RESET_BIT = 167

# Outputs of these slots around a processing reset's fall, relative to the fall, may still carry
# the old beam or already the passed upstream word
RESET_OPEN = (-LATENCY - 2, -LATENCY + 6)


def row(word):
    return word | ROW_BIT


def random_traffic(case, upstream=True):
    """Random elements, a few invalid, and random upstream sums, some invalid."""
    generator = case.random
    for index in range(case.length):
        samples = []
        for _ in range(CHANNELS):
            real = max(-32768, min(32767, round(generator.gauss(0.0, 3000.0))))
            imag = max(-32768, min(32767, round(generator.gauss(0.0, 3000.0))))
            samples.append((real, imag, int(generator.random() >= 0.03)))
        case.elements[index] = samples
        if upstream:
            real = max(-32768, min(32767, round(generator.gauss(0.0, 5000.0))))
            imag = max(-32768, min(32767, round(generator.gauss(0.0, 5000.0))))
            case.cascade[index][0] = (real & 0xFFFF) << 16 | (imag & 0xFFFF)
            case.cascade[index][1] = int(generator.random() >= 0.1)


def load_page(case, cursor, page, hop=0):
    """Write a whole page for all channels; returns the slot after the last word."""
    words = []
    for bin_number in range(SIZE):
        words += coefficient_words(page, bin_number, unit_circle(case.random), hop=hop)
    return case.place(cursor, words) + 2


def beam_words(outputs, slots):
    """Output data of every non-packet slot, for comparing two runs of the model."""
    return [output.data if not slot.pkt else "packet" for output, slot in zip(outputs, slots)]


def differs(first, second):
    return any(a is not None and b is not None and a != b for a, b in zip(first, second))


def visible(case, slots, expected, index, word, label, **model_options):
    """Fail unless a header changed to word gives another beam in some known slot."""
    changed = list(slots)
    changed[index] = changed[index]._replace(data=word)
    other = beam_words(TileModel(changed, **model_options).outputs, changed)
    if not differs(expected, other):
        raise ValueError("%s: header %08x at slot %d, %s, leaves the beam as it is when it reads %08x"
                         % (case.name, slots[index].data, index, label, word))


def headers(slots):
    """Slots of packet headers, without the data words of coefficient writes."""
    found = []
    after_header = False
    for index, slot in enumerate(slots):
        if not slot.pkt or after_header:
            after_header = False
            continue
        found.append(index)
        after_header = slot.data >> 28 == TYPE_COEFFICIENT
    return found


def header_variants(slots, start):
    """Each delay or page header and each header with bit 15, with its acting or its idle form.

    A header that the tile acts on is turned into one for the next tile, and one
    that it ignores into a hop 0 header (of a delay, for other types), so that the
    case shows the difference either way. Headers before framing have no acting form.
    """
    _, delays, pages, writes = parse_packets(slots, start)
    acted = {change.slot for change in delays + pages} | {write.slot - 1 for write in writes}
    variants = []
    for index in headers(slots):
        word = slots[index].data
        kind = word >> 28
        if index < start or (kind not in (TYPE_DELAY, TYPE_PAGE) and not word & ROW_BIT):
            continue
        if index in acted:
            variants.append((index, (word & ~(0xF << 24) & ~ROW_BIT) | (1 << 24), "acted on"))
        elif kind in (TYPE_DELAY, TYPE_PAGE) and not (word >> 16) & 31:
            variants.append((index, word | (2 << 16), "ignored"))
        elif kind in (TYPE_DELAY, TYPE_PAGE, TYPE_COEFFICIENT):
            variants.append((index, word & ~(0xF << 24), "ignored"))
        else:
            variants.append((index, (word & ~(0xFF << 24)) | (TYPE_DELAY << 28), "ignored"))
    return variants


def check_case(case, slots, model, first_known, dropped=(), **model_options):
    """Every block from first_known is known, and every header shows in the beam.

    A header in dropped is one that a full queue drops, which would show with the queue empty.
    """
    unknown = [block for block in range(first_known, model.block_count) if model.beams[block] is None]
    complete = [block for block in unknown if model.start + BLOCK * (block + 1) <= len(slots)]
    if complete:
        raise ValueError("%s: unknown beam in blocks %s" % (case.name, complete))
    expected = beam_words(model.outputs, slots)
    for index, word, label in header_variants(slots, model.start):
        if index not in dropped:
            visible(case, slots, expected, index, word, label, **model_options)

    # the dropped headers without the other changes
    for index in dropped:
        alone = list(slots)
        for other in headers(slots):
            if other != index and slots[other].data >> 28 in (TYPE_DELAY, TYPE_PAGE):
                alone[other] = alone[other]._replace(pkt=0)
        without = list(alone)
        without[index] = without[index]._replace(pkt=0)
        if not differs(beam_words(TileModel(alone, **model_options).outputs, alone),
                       beam_words(TileModel(without, **model_options).outputs, without)):
            raise ValueError("%s: header at slot %d would not show with the queue empty" % (case.name, index))

    # a tile of release 4.0.1 must give another beam
    older = beam_words(TileModel(slots, row_headers=False, **model_options).outputs, slots)
    if not differs(expected, older):
        raise ValueError("%s: a tile without row headers gives the same beam" % case.name)


def write_files(name, slots, outputs, stamp, reset=()):
    with open(os.path.join(CASES, name + ".stim.hex"), "w") as handle:
        handle.write(stamp + "\n")
        for index, slot in enumerate(slots):
            text = pack_stimulus(slot)
            if index in reset:
                text = "%x" % (int(text[0], 16) | 1 << (RESET_BIT % 4)) + text[1:]
            handle.write(text + "\n")
    with open(os.path.join(CASES, name + ".exp.hex"), "w") as handle:
        handle.write(stamp + "\n")
        for output in outputs:
            handle.write(format_expected(output) + "\n")


def write_info(name, seed, lines, purpose, notes):
    text = ["Generated by model/gen_row_cases.py (case %s, seed %d). Do not edit." % (name, seed), ""]
    text += lines + ["", "Exercises:"] + ["- " + line for line in purpose]
    if notes:
        text += ["", "Notes:"] + ["- " + line for line in notes]
    with open(os.path.join(CASES, name + ".info"), "w") as handle:
        handle.write("\n".join(text) + "\n")


def summary(name, slots, model, outputs):
    unknown = [block for block, beam in enumerate(model.beams) if beam is None]
    return [
        "Slots: %d (lines of %s.stim.hex and %s.exp.hex). Run at least %d slots so that the last "
        "output is seen." % (len(slots), name, name, len(slots) + LATENCY),
        "Framing starts at slot %d (block 0). Blocks: %d." % (model.start, model.block_count),
        "Packet words: %d. Output slots with unknown data: %d."
        % (sum(slot.pkt for slot in slots), sum(output.data is None for output in outputs)),
        "Unknown beam in blocks %s." % (",".join(str(block) for block in unknown) or "none"),
    ]


def row_headers():
    case = Case("row_headers", 11, 9, 35)
    random_traffic(case)
    case.purpose = [
        "Row headers before framing (hop 3 delay, hop 0 page, hop 0 delay), forwarded and ignored.",
        "Pages 0 and 1 loaded for all channels, page 0 while it is active, so blocks 0 to 2 are unknown.",
        "Row delay headers with hop 0 (all channels) and hop 1 (channel 2), row page headers with "
        "hop 15 (all channels) and hop 5 (channel 1).",
        "A coefficient header with bit 15 and hop 0, written, and one with bit 15 and hop 2, "
        "forwarded and not written, both for channel 0 on page 0, which channel 0 uses from block 19.",
        "Headers of types 0 and 9 with bit 15, forwarded unchanged, and a row page header with ahead 0, ignored.",
        "A delay header with hop 2 and a page header with hop 1, both without bit 15, ignored.",
        "A row delay header and a hop 0 delay header for one block, in both orders: the later packet wins.",
        "A row page header for channel 2 after a hop 0 page header for all channels and the same block: "
        "channel 2 takes the row header.",
        "A row delay header for channel 2 while two changes for later blocks are pending there: dropped.",
        "A row delay header in the slot of a block strobe, which belongs to the block that starts there.",
    ]

    # before framing
    case.place(1, [row(delay_header(2000, 1, hop=3))])
    case.place(3, [row(page_header(1, 1))])
    case.place(5, [row(delay_header(700, 2, channel=2))])

    # pages 0 and 1
    cursor = load_page(case, case.slot(0, 2), 0)
    cursor = load_page(case, cursor, 1)
    case.notes.append("Pages 0 and 1 loaded by slot %d." % cursor)
    assert cursor < case.slot(6, 0)

    # acting row headers of both types
    case.place(case.slot(6, 10), [row(delay_header(1000, 2))])
    case.place(case.slot(8, 10), [row(delay_header(3000, 2, channel=2, hop=1))])
    case.place(case.slot(10, 10), [row(page_header(1, 2, hop=15))])
    case.place(case.slot(12, 10), [row(page_header(0, 1, channel=1, hop=5))])

    # headers for other tiles, without bit 15
    case.place(case.slot(14, 10), [delay_header(3900, 2, hop=2)])
    case.place(case.slot(17, 14), [page_header(0, 2, channel=3, hop=1)])

    # Write channel 0's page 0 with bit 15 set once the last block on page 0 has read it
    words = coefficient_words(0, 5, unit_circle(case.random), channel=0)
    case.place(case.slot(15, 6), [words[0] | ROW_BIT, words[1]])
    words = coefficient_words(0, 6, unit_circle(case.random), channel=0, hop=2)
    case.place(case.slot(15, 12), [words[0] | ROW_BIT, words[1]])

    # other types with bit 15, and ahead 0
    case.place(case.slot(16, 6), [row(header(0, 0, None, 2, 1800))])
    case.place(case.slot(16, 10), [row(header(9, 3, None, 1, 3))])
    case.place(case.slot(16, 14), [row(page_header(0, 0, hop=4))])
    case.place(case.slot(17, 6), [row(page_header(0, 2, channel=0, hop=11))])

    # strobe slot
    case.place(case.slot(18, 0), [row(delay_header(2222, 1, hop=4))])

    # row and hop 0 for one block, in both orders
    case.place(case.slot(19, 6), [row(delay_header(500, 3, hop=7))])
    case.place(case.slot(19, 10), [delay_header(2500, 3, channel=3)])
    case.place(case.slot(23, 6), [delay_header(1200, 2)])
    case.place(case.slot(23, 10), [row(delay_header(3600, 2, channel=0, hop=9))])
    case.place(case.slot(24, 6), [page_header(0, 2)])
    case.place(case.slot(24, 10), [row(page_header(1, 2, channel=2, hop=2))])

    # channel 2 queue full
    case.place(case.slot(29, 4), [delay_header(800, 3, channel=2)])
    case.place(case.slot(29, 8), [delay_header(1600, 4, channel=2)])
    dropped = case.place(case.slot(29, 12), [row(delay_header(4000, 2, channel=2, hop=6))]) - 1

    slots = case.slots()
    model = TileModel(slots)
    check_case(case, slots, model, 3, dropped=[dropped])
    stamp = "// generated by model/gen_row_cases.py, case %s, seed %d" % (case.name, case.seed)
    write_files(case.name, slots, model.outputs, stamp)
    write_info(case.name, case.seed, summary(case.name, slots, model, model.outputs), case.purpose, case.notes)
    return len(slots)


def row_reset():
    case = Case("row_reset", 12, 9, 23)
    random_traffic(case)
    fall = case.slot(12, 10)
    rise = fall + 15
    case.purpose = [
        "Page 0 loaded for all channels while it is active, so blocks 0 to 2 are unknown.",
        "Row delay headers with hop 2 (all channels) and hop 14 (channel 3) before the reset.",
        "prst_n low for slots %d to %d (bit %d of the stimulus word), a processing reset in "
        "mid-traffic of at least 135 ns at both grades: row headers of both types and a hop 0 delay "
        "header while it is low, forwarded and ignored." % (fall, rise - 1, RESET_BIT),
        "A row delay header in the first slot after the reset, before framing starts again: ignored.",
        "The flags of input strobes between the reset's fall and the new block 0 are open, because "
        "the tile may or may not pass such a strobe on.",
        "A row delay header with hop 7 in the slot of the strobe that starts block 0 again, and one "
        "with hop 12 later, both acted on in the new numbering, and a delay header with hop 3 "
        "without bit 15 between them, ignored.",
    ]

    cursor = load_page(case, case.slot(0, 2), 0)
    case.notes.append("Page 0 loaded by slot %d." % cursor)
    case.place(case.slot(3, 10), [row(delay_header(1500, 2, hop=2))])
    case.place(case.slot(5, 10), [row(delay_header(600, 2, channel=3, hop=14))])

    # during the reset and in the first slot after it
    case.place(fall + 4, [row(delay_header(4000, 1, hop=4))])
    case.place(fall + 8, [row(page_header(2, 1))])
    case.place(fall + 12, [delay_header(3000, 2)])
    case.place(rise, [row(delay_header(2500, 1, channel=1, hop=1))])

    # framing again from the next strobe
    restart = case.slot(13, 0)
    assert restart - rise >= 16
    case.place(restart, [row(delay_header(2048, 2, channel=1, hop=7))])
    case.place(case.slot(15, 10), [delay_header(1800, 2, channel=0, hop=3)])
    case.place(case.slot(16, 10), [row(delay_header(300, 2, hop=12))])
    case.place(case.slot(18, 10), [row(delay_header(3500, 2, channel=2, hop=5))])

    # the tile before the reset, as far as its outputs are seen
    slots = case.slots()
    before = TileModel(slots)
    seen = slots[:fall + RESET_OPEN[0]]
    check_case(case, seen, TileModel(seen), 3)

    # The tile after the reset: strobes before the release are not seen, the table stays
    table = [[None] * (4 * SIZE) for _ in range(CHANNELS)]
    for write in before.writes:
        assert write.slot < fall
        for channel in write.channels:
            table[channel][write.address] = write.value
    first = fall + RESET_OPEN[1]
    after_slots = [slot._replace(blk=0) if first + index < rise else slot for index, slot in enumerate(slots[first:])]
    after = TileModel(after_slots, table)
    check_case(case, after_slots, after, 0, initial_coefficients=table)

    outputs = before.outputs[:fall + RESET_OPEN[0]]
    for index in range(fall + RESET_OPEN[0], first):
        if slots[index].pkt:
            raise ValueError("row_reset: packet word at slot %d, where the output is open" % index)
        outputs.append(Output(None, None, None, None))
    outputs += after.outputs

    # An input strobe before framing starts again may or may not leave with its word
    for index in range(first, first + after.start):
        if slots[index].blk:
            outputs[index] = outputs[index]._replace(valid=None, pkt=None, blk=None)
    stamp = "// generated by model/gen_row_cases.py, case %s, seed %d" % (case.name, case.seed)
    write_files(case.name, slots, outputs, stamp, reset=range(fall, rise))
    lines = summary(case.name, slots, before, outputs)
    lines[1] = ("Framing starts at slot %d (block 0), and again at slot %d after the processing reset."
                % (before.start, after.start + first))
    seen_blocks = (fall + RESET_OPEN[0] - before.start) // BLOCK
    lines[3] = ("Unknown beam in blocks %s before the reset, and in no block after it. Outputs of slots "
                "%d to %d are open (around the reset's fall)."
                % (",".join(str(block) for block, beam in enumerate(before.beams[:seen_blocks]) if beam is None),
                   fall + RESET_OPEN[0], first - 1))
    write_info(case.name, case.seed, lines, case.purpose, case.notes)
    return len(slots)


def row_series():
    upstream = Case("row_series_a", 13, 7, 27)
    downstream = Case("row_series_b", 14, 7, 27)
    random_traffic(upstream)
    random_traffic(downstream, upstream=False)
    upstream.purpose = [
        "Tile A of two tiles in series (tile A's cascade output drives tile B's cascade input); "
        "row_series_b holds tile B's element inputs and the cascade input that tile A gives it.",
        "A row delay header before framing, with hop 1: ignored by both tiles.",
        "Pages 0 and 1 loaded in tile A by hop 0 writes and in tile B by hop 1 writes.",
        "A row delay header with hop 0, which both tiles act on at the same block (tile B sees hop 15).",
        "A hop 1 delay header for channel 1, acted on by tile B alone.",
        "A row page header with hop 6 and a row delay header with hop 1 for channel 2, acted on by both tiles.",
        "A row delay header for all channels and a later hop 1 delay header for channel 0 of the same "
        "block: tile B's channel 0 takes the later packet.",
    ]

    upstream.place(2, [row(delay_header(3000, 1, hop=1))])
    cursor = load_page(upstream, upstream.slot(0, 2), 0)
    cursor = load_page(upstream, cursor, 0, hop=1)
    cursor = load_page(upstream, cursor, 1)
    cursor = load_page(upstream, cursor, 1, hop=1)
    upstream.notes.append("Pages 0 and 1 loaded in both tiles by slot %d." % cursor)
    assert cursor < upstream.slot(12, 0)

    upstream.place(upstream.slot(12, 10), [row(delay_header(1500, 2))])
    upstream.place(upstream.slot(14, 10), [delay_header(700, 2, channel=1, hop=1)])
    upstream.place(upstream.slot(16, 10), [row(page_header(1, 2, hop=6))])
    upstream.place(upstream.slot(18, 10), [row(delay_header(3300, 2, channel=2, hop=1))])
    upstream.place(upstream.slot(20, 10), [row(delay_header(900, 3, hop=3))])
    upstream.place(upstream.slot(20, 14), [delay_header(2100, 3, channel=0, hop=1)])

    # tile A
    slots = upstream.slots()
    first_model = TileModel(slots)
    check_case(upstream, slots, first_model, 3)
    stamp = "// generated by model/gen_row_cases.py, case %s, seed %d" % (upstream.name, upstream.seed)
    write_files(upstream.name, slots, first_model.outputs, stamp)
    write_info(upstream.name, upstream.seed, summary(upstream.name, slots, first_model, first_model.outputs),
               upstream.purpose, upstream.notes)

    # Tile B takes tile A's outputs. Where tile A's data is unknown, tile B's sum is too.
    open_data = set()
    for index, output in enumerate(first_model.outputs):
        data = output.data
        if data is None:
            open_data.add(index)
            data = 0
        downstream.cascade[index] = [data, output.valid, output.pkt, output.blk]
    second_slots = downstream.slots()
    second_model = TileModel(second_slots)
    check_case(downstream, second_slots, second_model, 6)
    outputs = [output._replace(data=None) if index in open_data and not output.pkt else output
               for index, output in enumerate(second_model.outputs)]
    downstream.purpose = ["Tile B of row_series_a: element inputs, and the cascade input that tile A "
                          "drives (0 where tile A's data is unknown). Line j is taken by tile B one "
                          "slot after tile A drives its output for line j, %d slots after tile A takes "
                          "line j." % (LATENCY + 1)]
    stamp = "// generated by model/gen_row_cases.py, case %s, seed %d" % (downstream.name, downstream.seed)
    write_files(downstream.name, second_slots, outputs, stamp)
    write_info(downstream.name, downstream.seed, summary(downstream.name, second_slots, second_model, outputs),
               downstream.purpose, [])
    return len(slots)


BUILDERS = {"row_headers": row_headers, "row_reset": row_reset, "row_series": row_series}


def main():
    parser = argparse.ArgumentParser(description="Write the row header test vectors.")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    names = arguments.cases or sorted(BUILDERS)
    for name in names:
        if name not in BUILDERS:
            print("gen_row_cases: unknown case %s" % name, file=sys.stderr)
            return 1
    for name in names:
        print("gen_row_cases: %s ..." % name, flush=True)
        length = BUILDERS[name]()
        print("gen_row_cases: %s: %d slots" % (name, length))
    return 0


if __name__ == "__main__":
    sys.exit(main())
