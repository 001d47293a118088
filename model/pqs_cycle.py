#!/usr/bin/env python3
# Motherwort-PQS scan cycle model

import argparse
import heapq
import math
import os
import random
import sys
from collections import deque
from dataclasses import dataclass, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pqs_model as model

ROWS = 128


@dataclass(frozen=True)
class Config:
    lanes: int = 8
    queries: int = 16
    depth: int = 32
    pipeline: int = 8
    threshold_latency: int = 4
    bound_latency: int = 3
    reads_per_write: int = 16
    writes_per_block: int = ROWS
    list_swap_cycles: int = 32
    shared: bool = False
    local_bound: bool = True
    elastic: bool = False
    eager_writes: bool = False

    def label(self):
        if self.shared:
            text = f"shared {self.depth}"
        else:
            text = f"per lane {self.depth}"
        text += ", local bound" if self.local_bound else ", no bound"
        if self.elastic:
            text += ", elastic"
        if self.eager_writes:
            text += ", eager writes"
        return text


@dataclass
class BlockStats:
    start: int = 0
    end: int = 0
    stalls: int = 0
    inserts: int = 0
    survivors: int = 0
    peak: int = 0

    @property
    def cycles(self):
        return self.end - self.start + 1


class Scan:
    """One batch of blocks, cycle by cycle."""

    def __init__(self, config, sums, blocks):
        self.config = config
        self.sums = sums
        self.blocks = blocks
        self.units = blocks * config.queries
        self.bound_size = math.ceil(model.LIST_LENGTH / config.lanes)
        self.buffers = [deque() for _ in range(1 if config.shared else config.lanes)]

        # Lists, their registers and the thresholds seen by the lanes
        self.lists = [[] for _ in range(self.units)]
        self.ready = [None] * self.units
        self.ready[0] = 0
        if self.units > 1:
            self.ready[1] = 0
        self.drained = [None] * self.units
        self.last_compared = [None] * self.units
        self.pending = [0] * self.units
        self.threshold = [None] * self.units
        self.updates = []
        self.sequence = 0

        # Local bound of the unit at the compare stage
        self.lane_unit = None
        self.lane_best = [[] for _ in range(config.lanes)]
        self.bound = None
        self.bound_updates = deque()

        self.pipe = deque()
        self.next_read = 0
        self.reads_since_write = 0
        self.writes_done = 0
        self.round_robin = 0
        self.stats = [BlockStats() for _ in range(blocks)]
        self.stats[0].start = 0

    def code_id(self, unit, row, lane):
        block = unit // self.config.queries
        return block * ROWS * self.config.lanes + row * self.config.lanes + lane

    def limit(self, unit):
        values = [value for value in (self.threshold[unit],) if value is not None]
        if self.bound is not None and self.bound[0] == unit:
            values.append(self.bound[1])
        return min(values) if values else None

    def schedule_threshold(self, cycle, unit):
        current = self.lists[unit]
        value = current[-1][0] if len(current) == model.LIST_LENGTH else None

        # Keep the updates in time order, since a list load is scheduled ahead
        self.sequence += 1
        heapq.heappush(self.updates, (cycle + self.config.threshold_latency, self.sequence, unit, value))

    def apply_updates(self, cycle):
        while self.updates and self.updates[0][0] <= cycle:
            _, _, unit, value = heapq.heappop(self.updates)
            self.threshold[unit] = value
        while self.bound_updates and self.bound_updates[0][0] <= cycle:
            self.bound = self.bound_updates.popleft()[1]

    def compare(self, cycle, unit, row):
        config = self.config
        limit = self.limit(unit)
        block = self.stats[unit // config.queries]
        query = unit % config.queries

        if unit != self.lane_unit:
            self.lane_unit = unit
            self.lane_best = [[] for _ in range(config.lanes)]

        for lane in range(config.lanes):
            code_id = self.code_id(unit, row, lane)
            value = self.sums[query][code_id]

            # Keep the lane's smallest sums of this unit
            if config.local_bound:
                best = self.lane_best[lane]
                if len(best) < self.bound_size or value < best[-1]:
                    best.append(value)
                    best.sort()
                    del best[self.bound_size:]

            if limit is not None and value > limit:
                continue
            buffer = self.buffers[0 if config.shared else lane]
            buffer.append((cycle, unit, value, code_id))
            self.pending[unit] += 1
            block.survivors += 1

        if row == ROWS - 1:
            self.last_compared[unit] = cycle

        # Publish the bound once every lane holds enough sums
        if config.local_bound and all(len(best) == self.bound_size for best in self.lane_best):
            value = max(best[-1] for best in self.lane_best)
            self.bound_updates.append((cycle + config.bound_latency, (unit, value)))

    def insert(self, cycle, unit, value, code_id):
        current = self.lists[unit]
        entry = (value, code_id)
        if len(current) == model.LIST_LENGTH and entry > current[-1]:
            return
        current.append(entry)
        current.sort()
        del current[model.LIST_LENGTH:]
        self.schedule_threshold(cycle, unit)

    def arbitrate(self, cycle):
        config = self.config
        offers = []
        for index, buffer in enumerate(self.buffers):
            if not buffer or buffer[0][0] >= cycle:
                continue
            _, unit, value, code_id = buffer[0]
            limit = self.limit(unit)

            # Drop a failing head at no cost
            if limit is not None and value > limit:
                buffer.popleft()
                self.pending[unit] -= 1
                continue
            if self.ready[unit] is not None and self.ready[unit] <= cycle:
                offers.append((unit, (index - self.round_robin) % len(self.buffers), index))

        # Insert one passing head, oldest unit first
        if offers:
            unit, _, index = min(offers)
            _, unit, value, code_id = self.buffers[index].popleft()
            self.pending[unit] -= 1
            self.round_robin = (index + 1) % len(self.buffers)
            self.insert(cycle, unit, value, code_id)
            self.stats[unit // config.queries].inserts += 1

    def retire(self, cycle):
        config = self.config
        for unit in range(self.units):
            if self.drained[unit] is not None or self.last_compared[unit] is None:
                continue
            if self.pending[unit] or self.ready[unit] is None or self.ready[unit] > cycle:
                continue
            self.drained[unit] = cycle

            # Carry the list to the same query of the next block
            follower = unit + config.queries
            if follower < self.units:
                self.lists[follower] = list(self.lists[unit])

            # Write the list back, then load the list two units on
            successor = unit + 2
            if successor < self.units:
                first_block = successor < config.queries
                swap = config.list_swap_cycles // 2 if first_block else config.list_swap_cycles
                self.ready[successor] = cycle + 1 + swap
                self.schedule_threshold(self.ready[successor], successor)

    def room(self):
        config = self.config
        in_flight = len(self.pipe)
        if config.shared:
            need = (in_flight + 1) * config.lanes
        else:
            need = in_flight + 1
        return all(config.depth - len(buffer) >= need for buffer in self.buffers)

    def run(self, limit_cycles=200000):
        config = self.config
        total_reads = self.units * ROWS
        cycle = 0
        block_index = 0
        while True:
            self.apply_updates(cycle)
            room = self.room()
            block = self.stats[block_index] if block_index < self.blocks else None

            # Compare the row at the end of the pipeline
            compared = True
            if self.pipe and self.pipe[0][0] <= cycle:
                _, unit, row = self.pipe[0]
                if config.elastic and not self.elastic_room(unit, row):
                    compared = False
                    self.pipe = deque((due + 1, u, r) for due, u, r in self.pipe)
                else:
                    self.pipe.popleft()
                    self.compare(cycle, unit, row)

            self.arbitrate(cycle)
            self.retire(cycle)
            if block is not None:
                block.peak = max(block.peak, max(len(buffer) for buffer in self.buffers))

            # Issue a row write, a row read or nothing
            if block is not None:
                reads_in_block = self.next_read - block_index * config.queries * ROWS
                if config.eager_writes:
                    # Write each row as soon as a gapless source has completed it
                    beats_per_row = (config.lanes + 1) // 2
                    rows_complete = min(config.writes_per_block, (cycle - block.start) // beats_per_row)
                    write_due = self.writes_done < rows_complete
                else:
                    write_due = self.writes_done < config.writes_per_block and (
                        self.reads_since_write == config.reads_per_write
                        or reads_in_block == config.queries * ROWS)
                can_read = reads_in_block < config.queries * ROWS and (
                    compared if config.elastic else room)
                if write_due:
                    self.writes_done += 1
                    self.reads_since_write = 0
                elif can_read:
                    unit, row = divmod(self.next_read, ROWS)
                    self.pipe.append((cycle + config.pipeline, unit, row))
                    self.next_read += 1
                    self.reads_since_write += 1
                else:
                    block.stalls += 1

                # Close the block after its last read and write
                reads_in_block = self.next_read - block_index * config.queries * ROWS
                if reads_in_block == config.queries * ROWS and self.writes_done == config.writes_per_block:
                    block.end = cycle
                    block_index += 1
                    self.writes_done = 0
                    self.reads_since_write = 0
                    if block_index < self.blocks:
                        self.stats[block_index].start = cycle + 1

            if self.next_read == total_reads and all(d is not None for d in self.drained):
                return cycle
            cycle += 1
            if cycle > limit_cycles:
                raise RuntimeError(f"no progress after {limit_cycles} cycles ({config.label()})")

    def elastic_room(self, unit, row):
        limit = self.limit(unit)
        query = unit % self.config.queries
        survivors = sum(1 for lane in range(self.config.lanes)
                        if limit is None or self.sums[query][self.code_id(unit, row, lane)] <= limit)
        return self.config.depth - len(self.buffers[0]) >= survivors

    def check(self):
        """Compare every final list with the reference model."""
        config = self.config
        for query in range(config.queries):
            unit = (self.blocks - 1) * config.queries + query
            count = self.blocks * ROWS * config.lanes
            expected = sorted((self.sums[query][code_id], code_id) for code_id in range(count))[:model.LIST_LENGTH]
            if self.lists[unit] != expected:
                raise AssertionError(f"query {query} list differs from the reference ({config.label()})")


def random_batch(seed, config, blocks, shift=None):
    """Return the sums of every code for a batch of uniformly random data."""
    rng = random.Random(seed)
    codebook = model.random_codebook(rng)
    codes = model.random_codes(rng, blocks * ROWS * config.lanes)
    sums = []
    for _ in range(config.queries):
        dims = model.random_dims(rng)
        entries, _ = model.build_table(dims, codebook, model.smallest_shift(dims, codebook) if shift is None else shift)
        sums.append(model.code_sums(entries, codes))
    return sums


def simulate(config, sums, blocks):
    scan = Scan(config, sums, blocks)
    final = scan.run()
    scan.check()
    return scan.stats, final


def main():
    parser = argparse.ArgumentParser(description="Cycle model of one batch's scan")
    parser.add_argument("--seeds", type=int, default=10)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=4)
    parser.add_argument("--depths", default="16,24,32,48")
    parser.add_argument("--shift", type=int, help="every query's shift, else the smallest without saturation")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--queries", type=int, default=16)
    parser.add_argument("--pipeline", type=int, default=8, help="cycles from row read to compare")
    parser.add_argument("--threshold-latency", type=int, default=4)
    parser.add_argument("--bound-latency", type=int, default=3)
    parser.add_argument("--eager-writes", action="store_true", help="write each row as soon as it is complete")
    parser.add_argument("--variants", action="store_true", help="also run the comparison schemes")
    args = parser.parse_args()

    base = Config(lanes=args.lanes, queries=args.queries, pipeline=args.pipeline, threshold_latency=args.threshold_latency,
                  bound_latency=args.bound_latency, eager_writes=args.eager_writes)
    configs = [replace(base, depth=int(depth)) for depth in args.depths.split(",")]
    if args.variants:
        configs += [
            replace(base, local_bound=False),
            replace(base, shared=True, local_bound=False),
            replace(base, shared=True, local_bound=False, elastic=True),
        ]

    print("seed  scheme                               first  later  stalls  peak  drain", flush=True)
    summary = {config: [] for config in configs}
    for seed in range(args.first_seed, args.first_seed + args.seeds):
        sums = random_batch(seed, base, args.blocks, args.shift)
        for config in configs:
            stats, final = simulate(config, sums, args.blocks)
            first = stats[0].cycles
            later = max(block.cycles for block in stats[1:]) if args.blocks > 1 else 0
            stalls = sum(block.stalls for block in stats)
            peak = max(block.peak for block in stats)
            drain = final - stats[-1].end
            summary[config].append((first, later, stalls, peak))
            print(f"{seed:4d}  {config.label():35s}  {first:5d}  {later:5d}  {stalls:6d}  {peak:4d}  {drain:5d}", flush=True)

    print()
    print("scheme                               first mean  first max  later max  peak", flush=True)
    for config, rows in summary.items():
        firsts = [row[0] for row in rows]
        print(f"{config.label():35s}  {sum(firsts) / len(firsts):10.1f}  {max(firsts):9d}"
              f"  {max(row[1] for row in rows):9d}  {max(row[3] for row in rows):4d}", flush=True)


if __name__ == "__main__":
    main()
