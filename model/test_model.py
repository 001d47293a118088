# Reference model self-test

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pqs_model as model


def zero_centroids():
    return [[[0, 0, 0, 0] for _ in range(16)] for _ in range(32)]


def test_codebook_layout():
    centroids = zero_centroids()
    centroids[3][5] = [1, -1, 127, -128]
    centroids[3][4] = [2, 3, 4, 5]
    rows = model.codebook_rows_from_centroids(centroids)

    # Check row 8s + c/2 with the odd centroid in bits 63:32
    assert rows[8 * 3 + 2] == (0x80_7F_FF_01 << 32) | 0x05_04_03_02
    assert sum(1 for row in rows if row) == 1
    assert model.centroid(rows, 3, 5) == [1, -1, 127, -128]
    assert model.centroid(rows, 3, 4) == [2, 3, 4, 5]


def test_table_by_hand():
    centroids = zero_centroids()
    centroids[0][1] = [1, 2, 3, 4]
    centroids[1][7] = [127, 127, 127, 127]
    rows = model.codebook_rows_from_centroids(centroids)
    dims = [0] * 128
    dims[4:8] = [-128, -128, -128, -128]

    # Subspace 0: d = 0 or 30, minimum 0
    entries, min_sum = model.build_table(dims, rows, 1)
    assert entries[0][0] == 0 and entries[0][1] == 15
    assert all(entries[0][c] == 0 for c in range(2, 16))

    # Subspace 1: minimum 4 x 128^2 at every zero centroid, 4 x 255^2 saturates
    assert min_sum == 4 * 128 * 128
    assert entries[1][7] == 255
    assert entries[1][0] == 0
    entries, _ = model.build_table(dims, rows, 15)
    assert entries[1][7] == (4 * 255 * 255 - 4 * 128 * 128) >> 15


def test_distance_range():
    assert model.distance(8160, 15, (1 << 23) - 1) < 1 << 29
    assert model.distance(3, 2, 100) == 112


def test_top16_order_and_padding():
    candidates = [(50, 9), (50, 3), (10, 7), (60, 1)]
    best = model.top16(candidates)
    assert best[:4] == [(10, 7), (50, 3), (50, 9), (60, 1)]
    assert best[4:] == [(0xFFFFFFFF, 0xFFFFFF)] * 12

    many = [(5, code_id) for code_id in range(40, 0, -1)]
    assert model.top16(many) == [(5, code_id) for code_id in range(1, 17)]


def test_sums_agree():
    rng = random.Random(11)
    rows = model.random_codebook(rng)
    dims = model.random_dims(rng)
    entries, _ = model.build_table(dims, rows, model.smallest_shift(dims, rows))
    codes = model.random_codes(rng, 200)
    assert model.code_sums(entries, codes) == [model.code_sum(entries, code) for code in codes]


def test_scan_batch_brute_force():
    rng = random.Random(12)
    rows = model.random_codebook(rng)
    queries = []
    for _ in range(3):
        dims = model.random_dims(rng)
        queries.append((dims, rng.randint(6, 12)))
    codes = model.random_codes(rng, 300)
    codes[17] = codes[5]
    results = model.scan_batch(rows, queries, codes)
    assert len(results) == 48

    # Sort every code by (distance, code_id) directly
    for query, (dims, shift) in enumerate(queries):
        entries, min_sum = model.build_table(dims, rows, shift)
        scored = sorted((model.distance(model.code_sum(entries, code), shift, min_sum), code_id)
                        for code_id, code in enumerate(codes))
        expected = [(query, rank, code_id, dist) for rank, (dist, code_id) in enumerate(scored[:16])]
        assert results[16 * query:16 * query + 16] == expected


def test_short_batch_padding():
    rng = random.Random(13)
    rows = model.random_codebook(rng)
    results = model.scan_batch(rows, [(model.random_dims(rng), 9)], model.random_codes(rng, 5))
    assert [r[2] for r in results[5:]] == [0xFFFFFF] * 11
    assert [r[3] for r in results[5:]] == [0xFFFFFFFF] * 11
    assert sorted(r[2] for r in results[:5]) == [0, 1, 2, 3, 4]


def test_query_packet_layout():
    dims = [((i * 37) % 256) - 128 for i in range(128)]
    beats = model.query_packet(9, 12, True, dims)
    assert len(beats) == 5
    assert beats[0] == 0x1 | (9 << 4) | (12 << 8) | (1 << 12)
    assert (beats[2] >> (8 * 5)) & 0xFF == dims[37] & 0xFF
    assert (beats[4] >> 248) & 0xFF == dims[127] & 0xFF


def test_codebook_packet_layout():
    rows = [(0x0101010101010101 * (i + 1)) & ((1 << 64) - 1) for i in range(256)]
    beats = model.codebook_packet(6, rows)
    assert len(beats) == 65
    assert beats[0] == 0x2 | (6 << 4)
    assert (beats[1 + 10] >> 128) & ((1 << 64) - 1) == rows[42]


def test_code_beats():
    codes = [1, 2, 3, 4, 5]
    beats = model.code_beats(codes)
    assert beats[0] == (1 | (2 << 128), 0b11, False)
    assert beats[2] == (5, 0b01, True)
    assert model.code_beats([7, 8])[-1] == (7 | (8 << 128), 0b11, True)
    assert model.code_position(1500) == (1, 4, 59)
    assert model.code_position(1499, lanes=4) == (2, 3, 118)
    assert model.code_position(1500, lanes=4) == (2, 0, 119)


def test_result_word():
    word = model.result_word(0xA, 0x3, 0x123456, 0x89ABCDEF)
    assert word == 0xA3123456_89ABCDEF
    assert model.split_result_word(word) == (0xA, 0x3, 0x123456, 0x89ABCDEF)


def batch_beats(count, shift=9, seed=0):
    rng = random.Random(seed)
    beats = []
    for index in range(count):
        beats += model.query_packet(index, shift, index == count - 1, model.random_dims(rng))
    return beats


def test_decoder_queries():
    rng = random.Random(14)
    rows = model.random_codebook(rng)
    dims = [model.random_dims(rng) for _ in range(4)]
    beats = model.codebook_packet(5, rows)
    for index in range(4):
        beats += model.query_packet(index, index + 8, index == 3, dims[index])
    batches = model.Decoder(5).decode(beats)
    assert len(batches) == 1
    assert batches[0].codebook == rows
    assert [q.dims for q in batches[0].queries] == dims
    assert [q.shift for q in batches[0].queries] == [8, 9, 10, 11]


def test_decoder_swap_rule():
    rng = random.Random(15)
    books = [model.random_codebook(rng) for _ in range(5)]

    # Queries with no codebook loaded
    decoder = model.Decoder(2)
    assert decoder.decode(batch_beats(1))[0].codebook is None

    # Ignore another instance's codebook whose rows look like headers
    fake = [0x1] * 256
    decoder.decode(model.codebook_packet(3, fake))
    assert decoder.decode(batch_beats(2))[0].codebook is None

    # Use a codebook loaded before the batch
    decoder.decode(model.codebook_packet(2, books[0]))
    assert decoder.decode(batch_beats(4))[0].codebook == books[0]

    # Keep the active codebook when nothing new was loaded
    assert decoder.decode(batch_beats(4))[0].codebook == books[0]

    # A codebook between a batch's queries serves the next batch
    beats = batch_beats(3)
    mixed = beats[:5] + model.codebook_packet(2, books[1]) + beats[5:]
    assert decoder.decode(mixed)[0].codebook == books[0]
    assert decoder.decode(batch_beats(4))[0].codebook == books[1]

    # The later of two codebooks wins
    decoder.decode(model.codebook_packet(2, books[2]) + model.codebook_packet(2, books[3]))
    assert decoder.decode(batch_beats(4))[0].codebook == books[3]

    # A codebook after the first query packet waits for the next batch
    beats = batch_beats(4)
    mixed = beats[:5] + model.codebook_packet(2, books[4]) + beats[5:]
    assert decoder.decode(mixed)[0].codebook == books[3]
    assert decoder.decode(batch_beats(4))[0].codebook == books[4]


def test_decoder_drops_other_kinds():
    decoder = model.Decoder(0)
    decoder.decode(model.codebook_packet(0, [0] * 256))
    beats = batch_beats(2)
    mixed = [0x7, 0xF0] + beats[:5] + [0x3] + beats[5:]
    batch = decoder.decode(mixed)[0]
    assert len(batch.queries) == 2 and batch.codebook == [0] * 256


def test_decoder_reset():
    rng = random.Random(16)
    decoder = model.Decoder(1)
    decoder.decode(model.codebook_packet(1, model.random_codebook(rng)))
    beats = batch_beats(3)

    # Lose the partial batch and both codebooks
    decoder.decode(beats[:7])
    decoder.reset()
    batches = decoder.decode(beats)
    assert len(batches) == 1 and batches[0].codebook is None


def test_decoder_rejects_bad_order():
    decoder = model.Decoder(0)
    beats = model.query_packet(1, 9, True, [0] * 128)
    try:
        decoder.decode(beats)
    except ValueError:
        return
    raise AssertionError("a batch that starts at query 1 was accepted")


def test_cycle_model_first_block():
    import pqs_cycle

    # Run one first block at the design's lane count and let the model check its lists
    config = pqs_cycle.Config(lanes=4)
    sums = pqs_cycle.random_batch(1, config, 1)
    stats, _ = pqs_cycle.simulate(config, sums, 1)
    assert stats[0].cycles >= 2176


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}", flush=True)
        else:
            passed += 1
            print(f"ok   {name}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
