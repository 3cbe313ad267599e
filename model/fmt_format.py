import rs

ROWS = 64
DATA_ROWS = 54
COLUMNS = 112
PAIRS = COLUMNS // 2
LANES = 16
SLOT_ROWS = 16
CODEWORD_BYTES = 128
HEADER_BYTES = 8
SYNC = 0xE25B
CODEWORD_CORE_CYCLES = 2048
LOAD_LEAD_CYCLES = 128
HOST_WORDS_PER_SET = PAIRS * DATA_ROWS


# HEADER

def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def header(set_number, row, rewrite, pass_number):
    fields = [(set_number >> 8) & 0xFF, set_number & 0xFF,
              ((1 if rewrite else 0) << 7) | (row & 0x3F), pass_number & 0xFF]
    crc = crc16(fields)
    return [SYNC >> 8, SYNC & 0xFF] + fields + [crc >> 8, crc & 0xFF]


def parse_header(data):
    """Header fields of a 128-byte codeword, or None if the sync mark or CRC is wrong."""
    if data[0] != SYNC >> 8 or data[1] != SYNC & 0xFF:
        return None
    if crc16(data[2:6]) != (data[6] << 8 | data[7]):
        return None
    return {"set": data[2] << 8 | data[3], "row": data[4] & 0x3F,
            "rewrite": data[4] >> 7, "pass": data[5]}


# SUB-DATA SET

def host_words_to_data(words):
    """54 x 112 user bytes from 3,024 host words (pair major, rows 0..53)."""
    if len(words) != HOST_WORDS_PER_SET:
        raise ValueError("a set takes %d host words" % HOST_WORDS_PER_SET)
    data = [[0] * COLUMNS for _ in range(DATA_ROWS)]
    for index, word in enumerate(words):
        pair, row = divmod(index, DATA_ROWS)
        data[row][2 * pair] = (word >> 8) & 0xFF
        data[row][2 * pair + 1] = word & 0xFF
    return data


def data_to_host_words(data):
    return [(data[row][2 * pair] << 8) | data[row][2 * pair + 1]
            for pair in range(PAIRS) for row in range(DATA_ROWS)]


def c2_encode(data):
    """64 x 112 array: C2 parity appended to every column (rows 54..63)."""
    array = [list(data[row]) for row in range(DATA_ROWS)] + [[0] * COLUMNS for _ in range(ROWS - DATA_ROWS)]
    for column in range(COLUMNS):
        parity = rs.parity([data[row][column] for row in range(DATA_ROWS)], rs.C2_N - rs.C2_K)
        for i, byte in enumerate(parity):
            array[DATA_ROWS + i][column] = byte
    return array


def column(array, index):
    return [array[row][index] for row in range(len(array))]


def codeword(array, set_number, row, pass_number, rewrite=False):
    """128 bytes on tape for one row: header, 112 bytes, 8 C1 parity bytes."""
    body = rs.encode(array[row], rs.C1_N, rs.C1_K)
    return header(set_number, row, rewrite, pass_number) + body


def to_bits(data):
    return [(byte >> (7 - b)) & 1 for byte in data for b in range(8)]


def from_bits(bits):
    out = []
    for i in range(0, len(bits) - 7, 8):
        value = 0
        for b in bits[i:i + 8]:
            value = (value << 1) | b
        out.append(value)
    return out


# LANE ROTATION

def stream_order(set_number):
    """Queue order of the rows of a set."""
    return [16 * k + ((lane - set_number) % 16) for k in range(4) for lane in range(LANES)]


def nominal_position(set_index, set_number, row):
    """Position of a row when no rewrite intervenes (set_index counts sets from the stream start)."""
    return 64 * set_index + (row + set_number) % 16 + 16 * (row // 16)


def lane_of(position):
    return position % LANES


def slot_of(position):
    return position // LANES


def first_ready_position(cycle, stream_start_cycle=0):
    """First position whose slot is loaded after a cycle (the load comes 128 cycles before the slot)."""
    slot = 0
    while stream_start_cycle + slot * CODEWORD_CORE_CYCLES - LOAD_LEAD_CYCLES < cycle:
        slot += 1
    return slot * LANES


def schedule(set_numbers, rewrites, dead_lanes=()):
    """Assign positions to the queued rows and rewrites.

    set_numbers: sets in stream order. rewrites: list of dicts with keys set,
    row, failed_lane and ready (first position the rewrite may take). Returns
    a list indexed by position of (set, row, rewrite flag) or None for an
    empty position. The oldest pending rewrite whose failed lane differs from
    the position's lane goes first, then the queue. Dead lanes take no rewrite.
    """
    queue = [(s, r) for s in set_numbers for r in stream_order(s)]
    pending = sorted(enumerate(rewrites), key=lambda item: (item[1]["ready"], item[0]))
    placed = []
    position = 0
    while queue or pending:
        choice = None
        for entry_index, (order, request) in enumerate(pending):
            lane = lane_of(position)
            if request["ready"] <= position and request["failed_lane"] != lane and lane not in dead_lanes:
                choice = entry_index
                break
        if choice is not None:
            _, request = pending.pop(choice)
            placed.append((request["set"], request["row"], True))
        elif queue:
            s, r = queue.pop(0)
            placed.append((s, r, False))
        else:
            placed.append(None)
        position += 1
        if position > 64 * (len(set_numbers) + len(rewrites)) + 64 * LANES:
            raise RuntimeError("a rewrite never finds a free lane")
    return placed


# SRAM LAYOUT

def sram_location(row, column_index):
    """(half, word address, byte index, high bit) of one byte of a set."""
    half = row // 32
    quad = row // 4
    pair = column_index // 2
    address = (quad % 8) * 56 + pair
    byte = (row % 4) * 2 + (column_index % 2)
    return half, address, byte, 63 - 8 * byte


def sram_image(array):
    """Two lists of 512 64-bit words holding a 64 x 112 set (unused words 0)."""
    image = [[0] * 512, [0] * 512]
    for row in range(len(array)):
        for column_index in range(COLUMNS):
            half, address, _, high = sram_location(row, column_index)
            image[half][address] |= array[row][column_index] << (high - 7)
    return image


def deskew_location(track, slot, byte_index):
    """(SRAM, word, bit high) of a codeword byte in the deskew buffer."""
    word = (track % 8) * 64 + slot * 32 + byte_index // 4
    return track // 8, word, 31 - 8 * (byte_index % 4)
