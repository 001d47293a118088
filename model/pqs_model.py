# Motherwort-PQS reference model

import heapq
from collections import namedtuple

SUBSPACES = 32
CENTROIDS = 16
DIMS = 128
LIST_LENGTH = 16
EMPTY_DISTANCE = 0xFFFFFFFF
EMPTY_CODE_ID = 0xFFFFFF

KIND_QUERY = 1
KIND_CODEBOOK = 2
QUERY_PAYLOAD_BEATS = 4
CODEBOOK_PAYLOAD_BEATS = 64
CODEBOOK_ROWS = 256

MASK_64 = (1 << 64) - 1
MASK_128 = (1 << 128) - 1
MASK_256 = (1 << 256) - 1

Query = namedtuple("Query", "index shift last dims")
Batch = namedtuple("Batch", "codebook queries")


def _signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def centroid(codebook_rows, subspace, index):
    """Return the 4 signed dims of one centroid."""
    row = codebook_rows[8 * subspace + index // 2]
    word = (row >> (32 * (index & 1))) & 0xFFFFFFFF
    return [_signed8(word >> (8 * j)) for j in range(4)]


def table_spans(dims, codebook_rows):
    """Return (spans, minima): d(s,c) - m(s) before the shift, and m(s)."""
    if len(dims) != DIMS or len(codebook_rows) != CODEBOOK_ROWS:
        raise ValueError("a query has 128 dims and a codebook 256 rows")

    spans = []
    minima = []
    for subspace in range(SUBSPACES):
        residual = dims[4 * subspace:4 * subspace + 4]

        # Form the exact squared distances of the subspace
        squares = []
        for index in range(CENTROIDS):
            point = centroid(codebook_rows, subspace, index)
            squares.append(sum((a - b) * (a - b) for a, b in zip(residual, point)))

        minimum = min(squares)
        minima.append(minimum)
        spans.append([square - minimum for square in squares])

    return spans, minima


def build_table(dims, codebook_rows, shift):
    """Return (entries, min_sum) of one query's table."""
    if not 0 <= shift <= 15:
        raise ValueError("shift is 4 bits")
    spans, minima = table_spans(dims, codebook_rows)
    entries = [[min(255, span >> shift) for span in row] for row in spans]
    return entries, sum(minima)


def code_sum(entries, code):
    """Return the table sum of one 128-bit code."""
    return sum(entries[s][(code >> (4 * s)) & 0xF] for s in range(SUBSPACES))


def distance(table_sum, shift, min_sum):
    return (table_sum << shift) + min_sum


def top16(candidates):
    """Return the 16 smallest (distance, code_id) pairs, padded with empty slots."""
    best = heapq.nsmallest(LIST_LENGTH, candidates)
    best.extend([(EMPTY_DISTANCE, EMPTY_CODE_ID)] * (LIST_LENGTH - len(best)))
    return best


def byte_tables(entries):
    """Return 16 tables that sum two subspaces for each code byte."""
    tables = []
    for pair in range(SUBSPACES // 2):
        low = entries[2 * pair]
        high = entries[2 * pair + 1]
        tables.append([low[value & 0xF] + high[value >> 4] for value in range(256)])
    return tables


def code_sums(entries, codes):
    """Return the sum of every code, faster than code_sum in a loop."""
    tables = byte_tables(entries)
    sums = []
    for code in codes:
        raw = code.to_bytes(16, "little")
        sums.append(sum(table[value] for table, value in zip(tables, raw)))
    return sums


def query_lists(codebook_rows, queries, codes):
    """Return the 16-entry list of every query of a batch."""
    if not 1 <= len(queries) <= 16:
        raise ValueError("a batch holds 1 to 16 queries")
    if len(codes) >= 1 << 24:
        raise ValueError("a batch holds at most 2^24 - 1 codes")

    lists = []
    for dims, shift in queries:
        entries, min_sum = build_table(dims, codebook_rows, shift)
        sums = code_sums(entries, codes)
        lists.append(top16((distance(s, shift, min_sum), code_id) for code_id, s in enumerate(sums)))
    return lists


def scan_batch(codebook_rows, queries, codes):
    """Return (query, rank, code_id, distance) in result-port order."""
    results = []
    for query, best in enumerate(query_lists(codebook_rows, queries, codes)):
        for rank, (dist, code_id) in enumerate(best):
            results.append((query, rank, code_id, dist))
    return results


def result_word(query, rank, code_id, dist):
    return ((query & 0xF) << 60) | ((rank & 0xF) << 56) | ((code_id & 0xFFFFFF) << 32) | (dist & 0xFFFFFFFF)


def split_result_word(word):
    return (word >> 60) & 0xF, (word >> 56) & 0xF, (word >> 32) & 0xFFFFFF, word & 0xFFFFFFFF


# Packets

def query_header(index, shift, last):
    return KIND_QUERY | ((index & 0xF) << 4) | ((shift & 0xF) << 8) | ((1 if last else 0) << 12)


def query_packet(index, shift, last, dims):
    """Return the header and 4 dim beats of a query packet."""
    if len(dims) != DIMS:
        raise ValueError("a query has 128 dims")
    beats = [query_header(index, shift, last)]
    for beat in range(QUERY_PAYLOAD_BEATS):
        data = 0
        for i in range(32):
            data |= (dims[32 * beat + i] & 0xFF) << (8 * i)
        beats.append(data)
    return beats


def codebook_packet(target, codebook_rows):
    """Return the header and 64 row beats of a codebook packet."""
    if len(codebook_rows) != CODEBOOK_ROWS:
        raise ValueError("a codebook has 256 rows")
    beats = [KIND_CODEBOOK | ((target & 0xF) << 4)]
    for beat in range(CODEBOOK_PAYLOAD_BEATS):
        data = 0
        for i in range(4):
            data |= (codebook_rows[4 * beat + i] & MASK_64) << (64 * i)
        beats.append(data)
    return beats


def codebook_rows_from_centroids(centroids):
    """Pack centroids[s][c] (4 signed dims each) into the 256 codebook rows."""
    rows = [0] * CODEBOOK_ROWS
    for subspace in range(SUBSPACES):
        for index in range(CENTROIDS):
            word = 0
            for j, value in enumerate(centroids[subspace][index]):
                word |= (value & 0xFF) << (8 * j)
            rows[8 * subspace + index // 2] |= word << (32 * (index & 1))
    return rows


def code_beats(codes):
    """Return the (data, keep, last) beats that carry a batch's codes."""
    if not codes:
        raise ValueError("a batch holds at least one code")
    beats = []
    for first in range(0, len(codes), 2):
        pair = codes[first:first + 2]
        data = pair[0] & MASK_128
        keep = 0b01
        if len(pair) == 2:
            data |= (pair[1] & MASK_128) << 128
            keep = 0b11
        beats.append((data, keep, first + 2 >= len(codes)))
    return beats


def code_position(code_id, lanes=8):
    """Return (block, lane, row) of a code in the buffers."""
    return code_id // (128 * lanes), code_id % lanes, (code_id // lanes) % 128


class Decoder:
    """Follows the chain beats as one instance does.

    push() returns a Batch when a query packet with its last bit completes,
    otherwise None. Batch.codebook is the codebook the batch uses, or None
    when no complete codebook was loaded, in which case the results are
    undefined.
    """

    def __init__(self, inst_id):
        self.inst_id = inst_id & 0xF
        self.reset()

    def reset(self):
        self.active = None
        self.standby = None
        self.standby_complete = False
        self.batch = None
        self.expected_index = 0
        self._kind = None
        self._header = 0
        self._payload = []
        self._remaining = 0

    def decode(self, beats):
        batches = []
        for beat in beats:
            batch = self.push(beat)
            if batch is not None:
                batches.append(batch)
        return batches

    def push(self, beat):
        beat &= MASK_256

        # Take a header when no payload is expected
        if self._remaining == 0:
            kind = beat & 0xF
            self._header = beat
            self._payload = []
            if kind == KIND_QUERY:
                self._kind = kind
                self._remaining = QUERY_PAYLOAD_BEATS
            elif kind == KIND_CODEBOOK:
                self._kind = kind
                self._remaining = CODEBOOK_PAYLOAD_BEATS
                if ((beat >> 4) & 0xF) == self.inst_id:
                    self.standby = None
                    self.standby_complete = False
            else:
                self._kind = None
            return None

        # Collect the payload
        self._payload.append(beat)
        self._remaining -= 1
        if self._remaining:
            return None
        if self._kind == KIND_QUERY:
            return self._query_done()
        if ((self._header >> 4) & 0xF) == self.inst_id:
            rows = []
            for data in self._payload:
                rows.extend((data >> (64 * i)) & MASK_64 for i in range(4))
            self.standby = rows
            self.standby_complete = True
        return None

    def _query_done(self):
        header = self._header
        index = (header >> 4) & 0xF
        shift = (header >> 8) & 0xF
        last = bool((header >> 12) & 1)
        dims = []
        for data in self._payload:
            dims.extend(_signed8(data >> (8 * i)) for i in range(32))

        # Swap the codebooks at a batch's first query
        if self.batch is None:
            if self.standby_complete:
                self.active, self.standby = self.standby, self.active
                self.standby_complete = False
            self.batch = Batch(self.active, [])
            self.expected_index = 0

        if index != self.expected_index:
            raise ValueError(f"query index {index} where {self.expected_index} was due")
        self.batch.queries.append(Query(index, shift, last, dims))
        self.expected_index += 1

        if last:
            batch = self.batch
            self.batch = None
            return batch
        if self.expected_index == 16:
            raise ValueError("a batch of 16 queries without its last bit")
        return None


# Workload helpers

def smallest_shift(dims, codebook_rows):
    """Return the smallest shift for which no entry of the table saturates."""
    spans, _ = table_spans(dims, codebook_rows)
    widest = max(max(row) for row in spans)
    shift = 0
    while (widest >> shift) > 255:
        shift += 1
    return shift


def random_codebook(rng):
    return [rng.getrandbits(64) for _ in range(CODEBOOK_ROWS)]


def random_dims(rng):
    return [rng.randint(-128, 127) for _ in range(DIMS)]


def random_codes(rng, count):
    return [rng.getrandbits(128) for _ in range(count)]
