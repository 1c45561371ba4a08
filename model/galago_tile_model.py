# ----------------------------------------------------------------------------
# galago_tile_model.py : cycle model of one galago_tile
# ----------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass

from galago_formats import (BANKS, SLOTS, decode_beat, decode_tuple,
                            encode_drain, footprint_position, PIXELS, SUM_HALF,
                            SUM_MASK)

# Cycles from an operand handshake at the top's port register to the issue
# decision at the index stage (tile input, decode, index).
OPERAND_TO_ISSUE = 3

# Cycles from a freed buffer entry to the top's next handshake on its credit.
CREDIT_TO_TOP = 3

# A bank credit spent at issue cycle c is retired at c + 3 at the earliest and
# can be spent again two cycles after the retire, so it turns over in five.
BANK_CREDIT_RETURN = 2

# drain_count is registered in the tile and again at the top.
COUNT_TO_TOP = 2

FLUSH_BEATS = 16
ENTRIES = 4


class ModelError(Exception):
    pass


@dataclass
class Sizes:
    bank_queue: int = 6
    credits: bool = True
    slot_queue: int = 8
    lane_buffer: int = 8
    weight_buffer: int = 16
    skid: int = 6
    evictions: bool = True
    chunk_flushes: bool = True

    def check(self):
        if self.slot_queue < 4 and self.evictions:
            raise ModelError("a slot queue under four entries can never take four writes")
        if self.bank_queue < 2:
            raise ModelError("a bank queue takes two writes in one cycle")


def position_tables(kernel3):
    taps = 9 if kernel3 else 1
    return [[footprint_position(pixel, tap, kernel3) for pixel in range(PIXELS)]
            for tap in range(taps)] + [[0] * PIXELS] * (16 - taps)


class Tile:
    def __init__(self, index, layer, sizes):
        self.index = index
        self.sizes = sizes
        self.positions = position_tables(layer.kernel3)
        never = 1 << 40
        self.first = layer.first_chunk(index) if sizes.chunk_flushes else never
        self.chunk = layer.chunk if sizes.chunk_flushes else never
        self.chunk_left = self.first

        # operand buffers
        self.lane = deque()
        self.tuples = deque()
        self.act_returns = deque()
        self.wgt_returns = deque()
        self.pending = None
        self.pending_count = 0
        self.beat_last = False

        # index stage and bank queues
        self.credits = [sizes.bank_queue] * BANKS
        self.credit_ring = [[] for _ in range(BANK_CREDIT_RETURN + 1)]
        self.index_stage = None
        self.mult_stage = None
        self.queues = [deque() for _ in range(BANKS)]
        self.queued = 0

        # banks
        self.tags = [[None] * ENTRIES for _ in range(BANKS)]
        self.sums = [[0] * ENTRIES for _ in range(BANKS)]
        self.lru = [list(range(ENTRIES)) for _ in range(BANKS)]

        # drain side
        self.slots = [deque() for _ in range(SLOTS)]
        self.evict_committed = 0
        self.evict_sent = 0
        self.flush_state = 0
        self.flush_left = 0
        self.flush_last = False
        self.commits = deque()
        self.grants = deque()
        self.steps_done = 0
        self.direct = []

        # counters
        self.first_update = None
        self.issue_cycles = 0
        self.split_beats = 0
        self.most_per_bank = 0
        self.blocked_cycles = 0
        self.flush_cycles = 0
        self.evict_holds = 0
        self.overflows = 0
        self.evictions = 0
        self.max_slot = 0
        self.max_queue = 0
        self.active = False

    # ------------------------------------------------------------------------
    # Drain beats
    # ------------------------------------------------------------------------

    def send(self):
        if self.evict_committed > self.evict_sent:
            self.evict_sent += 1
            beat = [queue.popleft() if queue else None for queue in self.slots]
            return False, encode_drain(beat)

        if self.flush_state != 2:
            raise ModelError("tile %d granted with no beat committed" % self.index)
        kernel, entry = divmod(FLUSH_BEATS - self.flush_left, ENTRIES)
        beat = []
        for bank in range(8 * kernel, 8 * kernel + 8):
            tag = self.tags[bank][entry]
            beat.append(None if tag is None else (kernel, tag, self.sums[bank][entry]))
            self.tags[bank][entry] = None
        self.flush_left -= 1
        last = False
        if self.flush_left == 0:
            last = self.flush_last
            self.lru = [list(range(ENTRIES)) for _ in range(BANKS)]
            self.flush_state = 0
            if last:
                self.steps_done += 1
                self.chunk_left = self.first
            else:
                self.chunk_left = self.chunk
        return last, encode_drain(beat)

    # ------------------------------------------------------------------------
    # One cycle
    # ------------------------------------------------------------------------

    def step(self, cycle):
        sizes = self.sizes
        sent = None
        self.active = False

        # room for four victims, from registered occupancy
        room = [len(queue) + 4 <= sizes.slot_queue for queue in self.slots]

        if self.grants and self.grants[0] <= cycle:
            self.grants.popleft()
            sent = self.send()
            self.active = True

        # bank credits coming back
        ring = self.credit_ring[cycle % len(self.credit_ring)]
        if ring:
            credits = self.credits
            for bank in ring:
                credits[bank] += 1
            ring.clear()

        # bank read-modify-write
        if self.queued:
            self.retire(cycle, room)

        # multiplier and crossbar registers
        held = False
        group = self.mult_stage
        if group is not None:
            queues = self.queues
            if not sizes.credits:
                incoming = {}
                for bank, _, _ in group:
                    incoming[bank] = incoming.get(bank, 0) + 1
                for bank, count in incoming.items():
                    if len(queues[bank]) + count > sizes.bank_queue:
                        held = True
                        break
            if not held:
                for bank, tag, product in group:
                    queue = queues[bank]
                    queue.append((tag, product))
                    if len(queue) > sizes.bank_queue:
                        raise ModelError("tile %d bank %d queue overflow" % (self.index, bank))
                self.queued += len(group)
                self.mult_stage = None
        if not held:
            self.mult_stage = self.index_stage
            self.index_stage = None

        # issue
        if self.flush_state:
            self.flush_cycles += 1
        elif not held:
            self.issue(cycle)

        # flush commit
        if (self.flush_state == 1 and self.index_stage is None and self.mult_stage is None
                and not self.queued and self.evict_committed == self.evict_sent
                and not any(self.slots)):
            self.flush_state = 2
            self.flush_left = FLUSH_BEATS
            self.commits.append((cycle, FLUSH_BEATS))
            self.active = True

        # eviction commit
        occupancy = max(len(queue) for queue in self.slots)
        if occupancy > self.max_slot:
            self.max_slot = occupancy
        outstanding = self.evict_committed - self.evict_sent
        if occupancy > outstanding:
            self.evict_committed += occupancy - outstanding
            self.commits.append((cycle, occupancy - outstanding))
        return sent

    def retire(self, cycle, room):
        sizes = self.sizes
        returns = self.credit_ring[(cycle + BANK_CREDIT_RETURN) % len(self.credit_ring)]
        for bank in range(BANKS):
            queue = self.queues[bank]
            if not queue:
                continue
            if len(queue) > self.max_queue:
                self.max_queue = len(queue)
            tag, product = queue[0]
            tags = self.tags[bank]
            sums = self.sums[bank]
            lru = self.lru[bank]
            if tag in tags:
                entry = tags.index(tag)
                total = sums[entry] + product
            elif None in tags:
                entry = tags.index(None)
                tags[entry] = tag
                total = product
            else:
                entry = lru[0]
                victim = (bank >> 3, tags[entry], sums[entry])
                if not sizes.evictions:
                    self.direct.append((self.steps_done, bank & 7) + victim)
                elif not room[bank & 7]:
                    self.evict_holds += 1
                    continue
                else:
                    self.slots[bank & 7].append(victim)
                    if len(self.slots[bank & 7]) > sizes.slot_queue:
                        raise ModelError("tile %d slot queue %d overflow" % (self.index, bank & 7))
                self.evictions += 1
                tags[entry] = tag
                total = product
            if total < -SUM_HALF or total >= SUM_HALF:
                self.overflows += 1
                total = ((total + SUM_HALF) & SUM_MASK) - SUM_HALF
            sums[entry] = total
            lru.remove(entry)
            lru.append(entry)
            queue.popleft()
            self.queued -= 1
            if sizes.credits:
                returns.append(bank)
            if self.first_update is None:
                self.first_update = cycle
            self.active = True

    def load(self, cycle):
        if not (self.lane and self.tuples):
            return False
        if self.lane[0][0] > cycle or self.tuples[0][0] > cycle:
            return False
        values, last, _ = decode_beat(self.lane[0][1])
        fields = decode_tuple(self.tuples[0][1])
        pending = []
        for pixel, value in values:
            products = []
            for kernel, field in enumerate(fields):
                if field is None:
                    continue
                tap, weight = field
                position = self.positions[tap][pixel]
                products.append((8 * kernel + (position & 7), position >> 3, value * weight))
            pending.append(products)
        self.pending = pending
        self.pending_count = len(pending)
        self.beat_last = last
        return True

    def issue(self, cycle):
        if self.pending is None and not self.load(cycle):
            return

        # at most two products per bank, and each within its credits
        credits = self.credits if self.sizes.credits else None
        used = {}
        group = []
        rest = []
        for products in self.pending:
            fits = True
            for bank, _, _ in products:
                count = used.get(bank, 0)
                if count >= 2 or (credits is not None and credits[bank] <= count):
                    fits = False
                    break
            if fits:
                for product in products:
                    used[product[0]] = used.get(product[0], 0) + 1
                group.extend(products)
            else:
                rest.append(products)
        if rest and len(rest) == len(self.pending):
            self.blocked_cycles += 1
            return

        self.issue_cycles += 1
        self.active = True
        if used:
            self.most_per_bank = max(self.most_per_bank, max(used.values()))
        if credits is not None:
            for bank, count in used.items():
                credits[bank] -= count
        if group:
            self.index_stage = group
        if rest:
            if len(self.pending) == self.pending_count:
                self.split_beats += 1
            self.pending = rest
            return

        # beat complete
        self.pending = None
        self.lane.popleft()
        self.act_returns.append(cycle + CREDIT_TO_TOP)
        if not self.beat_last:
            return

        # tuple consumed
        _, _, step_last = self.tuples.popleft()
        self.wgt_returns.append(cycle + CREDIT_TO_TOP)
        self.chunk_left -= 1
        if step_last or self.chunk_left == 0:
            self.flush_state = 1
            self.flush_last = step_last
