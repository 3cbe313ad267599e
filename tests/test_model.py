import os
import random
import sys
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import channel  # noqa: E402
import fmt_format as fmt  # noqa: E402
import gf  # noqa: E402
import reader  # noqa: E402
import rs  # noqa: E402


def random_set(generator):
    return [[generator.randrange(256) for _ in range(fmt.COLUMNS)] for _ in range(fmt.DATA_ROWS)]


def poly_mod(dividend, divisor):
    """Remainder, both highest degree first (long division, independent of the encoder)."""
    remainder = list(dividend)
    for i in range(len(dividend) - len(divisor) + 1):
        factor = remainder[i]
        if factor:
            for j, coefficient in enumerate(divisor):
                remainder[i + j] ^= gf.mul_slow(factor, coefficient)
    return remainder[len(remainder) - len(divisor) + 1:]


# FIELD

def test_field_tables():
    assert gf.EXP[0] == 1 and gf.EXP[8] == 0x1D
    assert len(set(gf.EXP[:255])) == 255
    for a in range(256):
        for b in range(256):
            assert gf.mul(a, b) == gf.mul_slow(a, b)
    for a in range(1, 256):
        assert gf.mul(a, gf.inv(a)) == 1


# CODES

def test_generator_roots():
    for n, k in ((rs.C1_N, rs.C1_K), (rs.C2_N, rs.C2_K)):
        g = rs.generator(n - k)
        assert len(g) == n - k + 1 and g[0] == 1
        lowest_first = list(reversed(g))
        for i in range(n - k):
            assert gf.poly_eval(lowest_first, gf.pow_alpha(i)) == 0
        assert gf.poly_eval(lowest_first, gf.pow_alpha(n - k)) != 0


def test_encoder_systematic():
    generator = random.Random(2)
    for n, k in ((rs.C1_N, rs.C1_K), (rs.C2_N, rs.C2_K)):
        g = rs.generator(n - k)
        for _ in range(20):
            message = [generator.randrange(256) for _ in range(k)]
            word = rs.encode(message, n, k)
            assert word[:k] == message
            assert word[k:] == poly_mod(message + [0] * (n - k), g)
            assert not any(rs.syndromes(word, n - k))
    # single 1 in the last data byte gives the generator's low coefficients
    word = rs.encode([0] * (rs.C1_K - 1) + [1], rs.C1_N, rs.C1_K)
    assert word[rs.C1_K:] == rs.generator(8)[1:]


def test_c1_errors():
    generator = random.Random(3)
    for count in range(0, 5):
        for _ in range(30):
            word = rs.encode([generator.randrange(256) for _ in range(rs.C1_K)], rs.C1_N, rs.C1_K)
            received = list(word)
            for index in generator.sample(range(rs.C1_N), count):
                received[index] ^= generator.randrange(1, 256)
            corrected, changed, ok = rs.decode(received, rs.C1_N, rs.C1_K)
            assert ok and corrected == word and changed == count
    failures = 0
    for _ in range(200):
        word = rs.encode([generator.randrange(256) for _ in range(rs.C1_K)], rs.C1_N, rs.C1_K)
        received = list(word)
        for index in generator.sample(range(rs.C1_N), 5):
            received[index] ^= generator.randrange(1, 256)
        corrected, changed, ok = rs.decode(received, rs.C1_N, rs.C1_K)
        if ok:
            assert corrected != word and not any(rs.syndromes(corrected, 8)) and changed <= 4
        else:
            failures += 1
    assert failures >= 190


def test_errors_and_erasures():
    generator = random.Random(4)
    for erasures, errors in ((8, 0), (6, 1), (4, 2), (2, 3), (1, 3)):
        for _ in range(20):
            word = rs.encode([generator.randrange(256) for _ in range(rs.C1_K)], rs.C1_N, rs.C1_K)
            places = generator.sample(range(rs.C1_N), erasures + errors)
            received = list(word)
            for index in places:
                received[index] ^= generator.randrange(1, 256)
            corrected, _, ok = rs.decode(received, rs.C1_N, rs.C1_K, erasures=places[:erasures])
            assert ok and corrected == word


def test_c2_erasures():
    generator = random.Random(5)
    for count in range(0, 11):
        word = rs.encode([generator.randrange(256) for _ in range(rs.C2_K)], rs.C2_N, rs.C2_K)
        places = generator.sample(range(rs.C2_N), count)
        received = list(word)
        for index in places:
            received[index] = generator.randrange(256)
        corrected, ok = rs.decode_erasures(received, rs.C2_N, rs.C2_K, places)
        assert ok and corrected == word
    # an error outside eight erasures shows in the remaining syndromes
    word = rs.encode([generator.randrange(256) for _ in range(rs.C2_K)], rs.C2_N, rs.C2_K)
    received = list(word)
    places = list(range(0, 64, 8))
    for index in places:
        received[index] ^= 0x55
    received[3] ^= 0x01
    corrected, ok = rs.decode_erasures(received, rs.C2_N, rs.C2_K, places)
    assert not ok
    assert [i for i in range(64) if corrected[i] != received[i] and i not in places] == []
    _, ok = rs.decode_erasures(received, rs.C2_N, rs.C2_K, list(range(11)))
    assert not ok


# FORMAT

def test_crc_and_header():
    assert fmt.crc16(b"123456789") == 0x29B1
    head = fmt.header(0x1234, 45, True, 0x5A)
    assert head[:6] == [0xE2, 0x5B, 0x12, 0x34, 0x80 | 45, 0x5A]
    assert (head[6] << 8 | head[7]) == fmt.crc16([0x12, 0x34, 0xAD, 0x5A])
    assert fmt.parse_header(head + [0] * 120) == {"set": 0x1234, "row": 45, "rewrite": 1, "pass": 0x5A}
    for index in range(8):
        bad = list(head)
        bad[index] ^= 0x10
        assert fmt.parse_header(bad + [0] * 120) is None


def test_host_words_and_c2():
    generator = random.Random(6)
    data = random_set(generator)
    words = fmt.data_to_host_words(data)
    assert len(words) == 3024
    assert words[1] == (data[1][0] << 8) | data[1][1]
    assert words[54] == (data[0][2] << 8) | data[0][3]
    assert fmt.host_words_to_data(words) == data
    array = fmt.c2_encode(data)
    for column_index in (0, 57, 111):
        assert not any(rs.syndromes(fmt.column(array, column_index), 10))


def test_rotation_without_rewrites():
    sets = [7, 8, 9]
    placed = fmt.schedule(sets, [])
    assert len(placed) == 192
    for index, set_number in enumerate(sets):
        for row in range(64):
            position = fmt.nominal_position(index, set_number, row)
            assert placed[position] == (set_number, row, False)
            assert fmt.lane_of(position) == (row + set_number) % 16
    # two lost tracks erase exactly eight rows of every set
    for index, set_number in enumerate(sets):
        lost = [row for row in range(64) if fmt.lane_of(fmt.nominal_position(index, set_number, row)) in (3, 11)]
        assert len(lost) == 8


def test_rotation_with_rewrites():
    rewrites = [{"set": 0, "row": 5, "failed_lane": 5, "ready": 48},
                {"set": 0, "row": 48, "failed_lane": 0, "ready": 64},
                {"set": 1, "row": 20, "failed_lane": 5, "ready": 100}]
    placed = fmt.schedule([0, 1], rewrites)
    assert len(placed) == 131
    assert placed[48] == (0, 5, True)
    assert placed[49] == (0, 48, False)
    assert placed[64] is not None and placed[64][:2] == (0, 63)
    assert placed[65] == (0, 48, True)
    index = placed.index((1, 20, True))
    assert index == 100 and fmt.lane_of(index) != 5
    # rewrite whose ready position falls on its own failed lane waits one position
    placed = fmt.schedule([0], [{"set": 0, "row": 2, "failed_lane": 2, "ready": 18}])
    assert placed[18] == (0, 18, False) and placed[19] == (0, 2, True)
    # nothing left to send but a rewrite barred from the lane gives an empty position
    placed = fmt.schedule([0], [{"set": 0, "row": 1, "failed_lane": 0, "ready": 64}])
    assert placed[64] is None and placed[65] == (0, 1, True)
    placed = fmt.schedule([0], [{"set": 0, "row": 1, "failed_lane": 0, "ready": 64}], dead_lanes=(1, 2))
    assert placed[64:67] == [None, None, None] and placed[67] == (0, 1, True)


def test_sram_layout():
    seen = set()
    for row in range(64):
        for column_index in range(112):
            half, address, byte, high = fmt.sram_location(row, column_index)
            assert address < 448 and 0 <= byte < 8 and high == 63 - 8 * byte
            seen.add((half, address, byte))
    assert len(seen) == 64 * 112
    assert fmt.sram_location(37, 9) == (1, 1 * 56 + 4, 3, 39)
    array = [[(row * 7 + column_index) & 0xFF for column_index in range(112)] for row in range(64)]
    image = fmt.sram_image(array)
    assert (image[0][0] >> 56) == array[0][0] and (image[0][0] & 0xFF) == array[3][1]
    slots = set()
    for track in range(16):
        for slot in range(2):
            for byte in range(128):
                slots.add(fmt.deskew_location(track, slot, byte)[:2])
    assert len(slots) == 2 * 512


# CHANNEL AND READ

def _written(sets, rewrites, pass_number, seed):
    generator = random.Random(seed)
    arrays = {s: fmt.c2_encode(random_set(generator)) for s in sets}
    placed = fmt.schedule(sets, rewrites)
    lanes = channel.write_lanes(placed, lambda s, r, w: fmt.codeword(arrays[s], s, r, pass_number, w))
    return arrays, placed, lanes


def test_verify_channel():
    arrays, placed, lanes = _written([3, 4], [], 9, 7)
    tape = channel.TapeChannel(seed=8, head_gap_bits=300, skew_bits=[(t * 37) % 200 for t in range(16)])
    tape.random_errors = 2
    tape.forced_errors[(5, 1)] = 5
    tape.dead_write_heads[12] = 8
    verdicts = reader.verify(tape.transmit(lanes), 9, threshold=2)
    failed = [(v["set"], v["row"]) for v in verdicts if v["failed"]]
    assert failed == [placed[16 + 5][:2]]
    assert all(v["track"] != 12 for v in verdicts)
    assert len(verdicts) == 128 - 8
    assert all(v["nerr"] <= 2 for v in verdicts if not v["failed"])


def test_read_two_lost_tracks():
    sets = [20, 21]
    arrays, placed, lanes = _written(sets, [], 1, 9)
    tape = channel.TapeChannel(seed=10, head_gap_bits=0, skew_bits=[(t * 53) % 400 for t in range(16)])
    tape.random_errors = 4
    tape.lost_tracks = {2: "silent", 9: "noise"}
    tape.bursts.append((4, 2000, 12))
    results = reader.read(tape.transmit(lanes), 1)
    assert [r["set"] for r in results] == sets
    for result in results:
        expected = fmt.data_to_host_words(arrays[result["set"]][:fmt.DATA_ROWS])
        assert not result["bad"] and 8 <= len(result["erasures"]) <= 10
        assert result["words"] == expected
    # a third lost track is beyond C2
    tape = channel.TapeChannel(seed=11, head_gap_bits=0)
    tape.lost_tracks = {0: "silent", 1: "silent", 2: "silent"}
    results = reader.read(tape.transmit(lanes), 1)
    assert all(r["bad"] and len(r["erasures"]) == 12 for r in results)


def test_read_later_good_copy():
    rewrites = [{"set": 30, "row": 50, "failed_lane": (50 + 30) % 16, "ready": 64}]
    arrays, placed, lanes = _written([30], rewrites, 2, 12)
    first = placed.index((30, 50, False))
    tape = channel.TapeChannel(seed=13)
    tape.forced_errors[(fmt.lane_of(first), fmt.slot_of(first))] = 6
    tape.lost_tracks = {3: "silent", 11: "silent"}
    assert fmt.lane_of(placed.index((30, 50, True))) not in (3, 11)
    results = reader.read(tape.transmit(lanes), 2)
    assert 50 not in results[0]["erasures"] and len(results[0]["erasures"]) == 8
    assert results[0]["words"] == fmt.data_to_host_words(arrays[30][:fmt.DATA_ROWS]) and not results[0]["bad"]


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
            print("PASS %s" % name)
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
