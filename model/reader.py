import fmt_format as fmt
import rs

SYNC_BITS = fmt.to_bits([fmt.SYNC >> 8, fmt.SYNC & 0xFF])
CODEWORD_BITS = fmt.CODEWORD_BYTES * 8


def hunt(bits, track):
    """Codewords with a valid header found on one track, with the bit index of their last bit."""
    found = []
    index = 0
    limit = len(bits) - CODEWORD_BITS
    while index <= limit:
        if bits[index:index + 16] == SYNC_BITS:
            codeword = fmt.from_bits(bits[index:index + CODEWORD_BITS])
            fields = fmt.parse_header(codeword)
            if fields is not None:
                fields.update(track=track, end_bit=index + CODEWORD_BITS - 1, codeword=codeword)
                found.append(fields)
                index += CODEWORD_BITS
                continue
        index += 1
    return found


def arrivals(streams):
    """All valid codewords of all tracks in order of completion (ties by lower track)."""
    found = []
    for track, bits in enumerate(streams):
        found.extend(hunt(bits, track))
    found.sort(key=lambda item: (item["end_bit"], item["track"]))
    return found


def c1_verdict(codeword, threshold=None):
    """(corrected 120 bytes, corrected symbol count, failed). Failed if uncorrectable or above threshold."""
    corrected, count, ok = rs.decode(codeword[fmt.HEADER_BYTES:], rs.C1_N, rs.C1_K)
    failed = not ok or (threshold is not None and count > threshold)
    return corrected, count, failed


def verify(streams, pass_number, threshold=2):
    """Write-mode verdicts: codewords of another pass are not accepted at all."""
    verdicts = []
    for item in arrivals(streams):
        if item["pass"] != pass_number:
            continue
        _, count, failed = c1_verdict(item["codeword"], threshold)
        verdicts.append({"set": item["set"], "row": item["row"], "track": item["track"],
                         "rewrite": item["rewrite"], "end_bit": item["end_bit"],
                         "nerr": count, "failed": failed})
    return verdicts


class ReadSet:
    def __init__(self, set_number):
        self.set_number = set_number
        self.rows = {}

    def accept(self, row, body):
        if row not in self.rows:
            self.rows[row] = body

    def correct(self, max_erasures=rs.C2_N - rs.C2_K):
        """C2 erasure decoding of every column; returns (array, erasure rows, bad)."""
        erasures = [row for row in range(fmt.ROWS) if row not in self.rows]
        array = [list(self.rows.get(row, [0] * fmt.COLUMNS))[:fmt.COLUMNS] for row in range(fmt.ROWS)]
        if len(erasures) > max_erasures:
            return array, erasures, True
        bad = False
        for column_index in range(fmt.COLUMNS):
            received = fmt.column(array, column_index)
            corrected, ok = rs.decode_erasures(received, rs.C2_N, rs.C2_K, erasures)
            bad = bad or not ok
            for row in erasures:
                array[row][column_index] = corrected[row]
        return array, erasures, bad


def read(streams, pass_number):
    """Read-side decoding of whole sets: C1 per row, failed rows as erasures, C2, host words."""
    sets = {}
    order = []
    for item in arrivals(streams):
        if item["pass"] != pass_number:
            continue
        if item["set"] not in sets:
            sets[item["set"]] = ReadSet(item["set"])
            order.append(item["set"])
        corrected, _, failed = c1_verdict(item["codeword"])
        if not failed:
            sets[item["set"]].accept(item["row"], corrected[:fmt.COLUMNS])
    results = []
    for set_number in order:
        array, erasures, bad = sets[set_number].correct()
        results.append({"set": set_number, "erasures": erasures, "bad": bad,
                        "words": fmt.data_to_host_words(array[:fmt.DATA_ROWS])})
    return results
