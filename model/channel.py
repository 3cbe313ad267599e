import random

import fmt_format as fmt
import rs

CODEWORD_BITS = fmt.CODEWORD_BYTES * 8


def write_lanes(placed, codeword_of):
    """Codeword (or None) per lane and slot for a placed stream.

    placed is the output of fmt_format.schedule; codeword_of(set, row, rewrite)
    returns the 128 bytes of that row.
    """
    slots = (len(placed) + fmt.LANES - 1) // fmt.LANES
    lanes = [[None] * slots for _ in range(fmt.LANES)]
    for position, entry in enumerate(placed):
        if entry is not None:
            lanes[fmt.lane_of(position)][fmt.slot_of(position)] = codeword_of(*entry)
    return lanes


def lane_bits(slots):
    bits = []
    for codeword in slots:
        bits.extend(fmt.to_bits(codeword) if codeword is not None else [0] * CODEWORD_BITS)
    return bits


class TapeChannel:
    """Behavioural tape between the write heads and the read heads.

    Delays are in bit periods of the write lane (two core cycles each).
    """

    def __init__(self, seed=1, head_gap_bits=256, skew_bits=None):
        self.random = random.Random(seed)
        self.head_gap_bits = head_gap_bits
        self.skew_bits = list(skew_bits) if skew_bits is not None else [0] * fmt.LANES
        self.random_errors = 0           # byte errors per codeword, drawn 0..random_errors
        self.protect_header = True
        self.forced_errors = {}          # (track, slot) -> byte errors in that codeword
        self.bursts = []                 # (track, first bit, length in bits)
        self.lost_tracks = {}            # track -> "silent" or "noise"
        self.dead_write_heads = {}       # track -> pass number of the old recording

    # corruption of one codeword
    def _corrupt(self, codeword, count, first_byte):
        corrupted = list(codeword)
        for index in self.random.sample(range(first_byte, fmt.CODEWORD_BYTES), count):
            corrupted[index] ^= self.random.randrange(1, 256)
        return corrupted

    def _old_recording(self, codeword, old_pass):
        fields = fmt.parse_header(codeword)
        body = [self.random.randrange(256) for _ in range(rs.C1_K)]
        return fmt.header(fields["set"], fields["row"], fields["rewrite"], old_pass) + \
            rs.encode(body, rs.C1_N, rs.C1_K)

    def recorded(self, lanes):
        """Codewords as they sit on tape, per track and slot."""
        tracks = []
        for track, slots in enumerate(lanes):
            recorded_slots = []
            for slot, codeword in enumerate(slots):
                if codeword is not None and track in self.dead_write_heads:
                    codeword = self._old_recording(codeword, self.dead_write_heads[track])
                if codeword is not None:
                    first_byte = fmt.HEADER_BYTES if self.protect_header else 0
                    count = self.forced_errors.get((track, slot), None)
                    if count is None and self.random_errors:
                        count = self.random.randint(0, self.random_errors)
                    if count:
                        codeword = self._corrupt(codeword, count, first_byte)
                recorded_slots.append(codeword)
            tracks.append(recorded_slots)
        return tracks

    def transmit(self, lanes):
        """Bit stream per read track: head gap and skew, then the recorded bits."""
        tracks = self.recorded(lanes)
        streams = []
        for track, slots in enumerate(tracks):
            delay = self.head_gap_bits + self.skew_bits[track]
            bits = [0] * delay + lane_bits(slots)
            for burst_track, first, length in self.bursts:
                if burst_track == track:
                    for i in range(first, min(first + length, len(bits))):
                        bits[i] ^= 1
            mode = self.lost_tracks.get(track)
            if mode == "silent":
                bits = [0] * len(bits)
            elif mode == "noise":
                bits = [self.random.getrandbits(1) for _ in bits]
            streams.append(bits)
        return streams
