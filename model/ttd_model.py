"""Qarshi-TTD tile model"""

from collections import namedtuple

from fft import fft64, ifft64
from rotator import calibrate, rotate

LATENCY = 164
BLOCK = 48
OVERLAP = 16
SIZE = 64
CHANNELS = 4
PAGES = 4
QUEUE_DEPTH = 2
MAX_DELAY = 4096

# A block's frame takes its pending changes and reads its coefficients at some
# time from this slot of the block up to its first output slot. The clock
# phase decides when, so a change or a write inside that window is uncertain.
IN_FLIGHT_START = 32

TYPE_DELAY = 1
TYPE_PAGE = 2
TYPE_COEFFICIENT = 3

# From release 4.1 a delay or page header with this bit set addresses every tile
ROW_BIT = 1 << 15

Slot = namedtuple("Slot", "elements data valid pkt blk")
Output = namedtuple("Output", "data valid pkt blk")
Change = namedtuple("Change", "slot channels block value")
Write = namedtuple("Write", "slot channels address value")


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def split_word(word):
    return signed(word >> 16, 16), signed(word, 16)


def join_word(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def header_channels(word):
    if (word >> 23) & 1:
        return tuple(range(CHANNELS))
    return ((word >> 21) & 3,)


def framing_start(slots):
    for index, slot in enumerate(slots):
        if slot.blk:
            return index
    return None


def block_of(slot, start):
    return (slot - start) // BLOCK


def parse_packets(slots, start, row_headers=True):
    """Forwarded packet words and the changes that this tile accepts.

    row_headers is False for a tile before release 4.1, which acts on hop 0 alone.
    """
    forwarded = [None] * len(slots)
    delays = []
    pages = []
    writes = []
    header = None

    for index, slot in enumerate(slots):
        if not slot.pkt:
            header = None
            continue
        word = slot.data

        # pass the data word of a coefficient write on unchanged
        if header is not None:
            forwarded[index] = word
            if header[1]:
                writes.append(Write(index, header_channels(header[0]), header[0] & 0xFF, word))
            header = None
            continue

        kind = word >> 28
        hop = (word >> 24) & 15
        if kind not in (TYPE_DELAY, TYPE_PAGE, TYPE_COEFFICIENT):
            forwarded[index] = word
            continue
        forwarded[index] = (word & ~(15 << 24)) | (((hop - 1) & 15) << 24)
        row = row_headers and kind in (TYPE_DELAY, TYPE_PAGE) and bool(word & ROW_BIT)
        accepted = (hop == 0 or row) and start is not None and index >= start

        # wait for the data word, whatever the hop
        if kind == TYPE_COEFFICIENT:
            header = (word, accepted)
            continue
        if not accepted:
            continue

        ahead = (word >> 16) & 31
        if ahead == 0:
            continue
        block = block_of(index, start) + ahead
        if kind == TYPE_DELAY:
            delay = min(word & 0x1FFF, MAX_DELAY)
            delays.append(Change(index, header_channels(word), block, delay))
        else:
            pages.append(Change(index, header_channels(word), block, word & 3))

    return forwarded, delays, pages, writes


def blocks_before(slot, start, offset):
    """Number of blocks b with start + 48 b + offset at or before slot."""
    if slot - start - offset < 0:
        return 0
    return (slot - start - offset) // BLOCK + 1


def resolve_queue(changes, start, block_count):
    """Possible active values, block by block, of one field of one channel.

    Every state is (next frame, active value, pending entries). A change that
    arrives while a frame may or may not have taken its entry follows both
    orders, and the possible values of each block are collected over all.
    """
    possible = [set() for _ in range(block_count)]

    def run_frames(state, count):
        following, active, entries = state
        while following < count:
            for entry in entries:
                if entry[0] == following:
                    active = entry[1]
                    entries = tuple(other for other in entries if other is not entry)
                    break
            if following < block_count:
                possible[following].add(active)
            following += 1
        return following, active, entries

    def accept(state, change):
        following, active, entries = state
        for entry in entries:
            if entry[0] == change.block:
                entries = tuple((block, change.value if block == change.block else value)
                                for block, value in entries)
                return following, active, entries
        if len(entries) < QUEUE_DEPTH:
            entries = tuple(sorted(entries + ((change.block, change.value),)))
        return following, active, entries

    states = {(0, 0, ())}
    for change in changes:
        done = blocks_before(change.slot, start, LATENCY)
        maybe = blocks_before(change.slot, start, IN_FLIGHT_START)
        following_states = set()
        for state in states:
            for count in range(max(done, state[0]), max(maybe, state[0]) + 1):
                following_states.add(accept(run_frames(state, count), change))
        states = following_states

    for state in states:
        run_frames(state, block_count)
    return possible


def resolve_coefficient(history, start, block, initial):
    """Possible words of one coefficient address for the frame of a block."""
    low = start + BLOCK * block + IN_FLIGHT_START
    high = start + BLOCK * block + LATENCY
    before = initial
    during = set()
    for slot, word in history:
        if slot < low:
            before = word
        elif slot < high:
            during.add(word)
    return during | {before}


def frame_samples(slots, start, channel, block):
    samples = []
    for index in range(SIZE):
        position = BLOCK * block - OVERLAP + index
        if position < 0:
            samples.append((0, 0))
            continue
        real, imag, valid = slots[start + position].elements[channel]
        samples.append((real, imag) if valid else (0, 0))
    return samples


class TileModel:
    """Runs the tile over a list of Slot records from the end of reset.

    initial_coefficients, when given, is the coefficient table left from
    before the reset as [channel][address] words (None where never written).
    row_headers is False for a tile before release 4.1.
    """

    def __init__(self, slots, initial_coefficients=None, row_headers=True):
        self.slots = list(slots)
        self.start = framing_start(self.slots)
        self.forwarded, delay_changes, page_changes, self.writes = parse_packets(self.slots, self.start,
                                                                                  row_headers)

        self.block_count = 0
        if self.start is not None:
            self.block_count = (len(self.slots) - self.start + BLOCK - 1) // BLOCK

        self.delays = [self._resolve(delay_changes, channel) for channel in range(CHANNELS)]
        self.pages = [self._resolve(page_changes, channel) for channel in range(CHANNELS)]

        self.history = [[[] for _ in range(PAGES * SIZE)] for _ in range(CHANNELS)]
        for write in self.writes:
            for channel in write.channels:
                self.history[channel][write.address].append((write.slot, write.value))
        if initial_coefficients is None:
            initial_coefficients = [[None] * (PAGES * SIZE) for _ in range(CHANNELS)]
        self.initial = initial_coefficients

        self.beams = [self._beam(block) for block in range(self.block_count)]
        self.outputs = [self._output(index) for index in range(len(self.slots))]

    def _resolve(self, changes, channel):
        own = [change for change in changes if channel in change.channels]
        return resolve_queue(own, self.start, self.block_count)

    def coefficients(self, channel, block):
        """Coefficient words of a block's frame by bin, None where unknown."""
        pages = self.pages[channel][block]
        if len(pages) != 1:
            return [None] * SIZE
        page = next(iter(pages))
        words = []
        for bin_number in range(SIZE):
            address = SIZE * page + bin_number
            possible = resolve_coefficient(self.history[channel][address], self.start, block,
                                           self.initial[channel][address])
            words.append(next(iter(possible)) if len(possible) == 1 else None)
        return words

    def _beam(self, block):
        """The 48 beam samples of a block, or None where the block is unknown."""
        if self.start + BLOCK * block + BLOCK > len(self.slots):
            return None

        # collect every channel's delay and coefficients
        settings = []
        for channel in range(CHANNELS):
            delays = self.delays[channel][block]
            words = self.coefficients(channel, block)
            if len(delays) != 1 or None in words:
                return None
            settings.append((next(iter(delays)), words))

        # sum the calibrated and rotated bins
        total = [(0, 0)] * SIZE
        for channel, (delay, words) in enumerate(settings):
            bins = fft64(frame_samples(self.slots, self.start, channel, block))
            for bin_number in range(SIZE):
                coefficient = split_word(words[bin_number])
                rotated = rotate(calibrate(bins[bin_number], coefficient), bin_number, delay)
                total[bin_number] = (total[bin_number][0] + rotated[0],
                                     total[bin_number][1] + rotated[1])

        return ifft64(total)[OVERLAP:]

    def beam_sample(self, index):
        """Beam for the output slot of input slot index: (I, Q), or None if unknown."""
        block = block_of(index, self.start)
        beam = self.beams[block]
        if beam is None:
            return None
        return beam[(index - self.start) % BLOCK]

    def _output(self, index):
        slot = self.slots[index]
        framed = self.start is not None and index >= self.start
        strobe = int(framed and (index - self.start) % BLOCK == 0)

        if slot.pkt:
            return Output(self.forwarded[index], 1, 1, strobe)

        if not framed:
            if slot.valid:
                return Output(slot.data, 1, 0, strobe)
            return Output(0, 0, 0, strobe)

        beam = self.beam_sample(index)
        if beam is None:
            return Output(None, 1, 0, strobe)
        if not slot.valid:
            return Output(join_word(*beam), 1, 0, strobe)
        upstream = split_word(slot.data)
        real = saturate(upstream[0] + beam[0], 16)
        imag = saturate(upstream[1] + beam[1], 16)
        return Output(join_word(real, imag), 1, 0, strobe)


def run(slots, initial_coefficients=None, row_headers=True):
    return TileModel(slots, initial_coefficients, row_headers).outputs
