import collections

# SIZES
WINDOW_DEPTH = 4
CLUSTERS = 16
TILES = 4
QUEUES_PER_TILE = 4
QUEUE_ENTRIES = 128
BUFFER_ENTRIES = 4
CREDITS = 256
COMPLETION_ENTRIES = 2
OUTPUT_GROUPS = 3
RESET_MASK = 0xFFFF
RESET_THRESHOLD = 8

# ASSUMPTIONS ON TIMING THAT THE CONTRACT LEAVES OPEN
# Each one is a module constant so that compare.py can override it with --set.
WEIGHT_STAGE = 1                 # registers between the skid head and the window insert
ISSUE_DROPS_BUSY_PICK = 1        # an S2 group winner whose cluster was granted a steal one cycle earlier drops out of S2
THIEF_SKIPS_PICK = 0             # 1: the S2 pick and the S1 result are not thieves; 0: only the cluster being issued to
GRANT_START_AFTER_THIEF = 1      # 1: rotating start moves past the granted thief; 0: it moves by one per grant
AGE_COUNTS_OLDER = 1             # an entry ages also when an older entry issues
HEAD_READ_SEES_TAKE = 0          # a take in the same cycle frees a dispatch buffer slot for the head read
CMPL_READY_SEES_REMOVAL = 1      # completion ready counts the entry that leaves the buffer this cycle
BANK_TIE_RULE = 0                # 0: west first, alternating on ties; 1: east first; 2: the side that did not write last
CMPL_EXTRA_STAGE = 1             # the bank write register between the west/east choice and the flag
RETIRE_TO_CREDIT = 3             # head advance in cycle r returns its credits in cycle r+3
CONFIG_RECORD_LAG = 40           # most cycles from a configuration landing in the core to its CFG record
CONFIG_RECORD_USUAL_LAG = 22     # cycles from landing to record on the bench (21 or 22, by clock phase)

# FIXED BY THE CONTRACT (offsets from the cycle of the event)
ISSUE_TO_COUNTERS = 1
ISSUE_TO_TILE_WRITE = 2
HEAD_READ_TO_BUFFER = 2
REPORT_TO_COUNTERS = 3
GRANT_TO_DECISION = 2
READS_TO_DECISION = 4            # head reads from the cycle before the grant's to the decision's
DECISION_TO_COUNTERS = 4
DECISION_TO_THIEF_BUFFER = 6
ISSUE_TO_RETIRE_TAIL = 3

MASK120 = (1 << 120) - 1


def weight_of(bits):
    return sum((bits >> (8 * k)) & 0xFF for k in range(8))


def with_sequence(bits, seq):
    return (bits & MASK120) | (seq << 120)


class Descriptor:
    __slots__ = ("ident", "bits", "weight", "accept_cycle", "issue_cycle", "seq",
                 "issued_bits", "cluster", "issued_to", "stolen_by", "dispatch_cycle")

    def __init__(self, ident, bits, cycle):
        self.ident = ident
        self.bits = bits
        self.weight = weight_of(bits)
        self.accept_cycle = cycle
        self.issue_cycle = None
        self.seq = None
        self.issued_bits = None
        self.cluster = None
        self.issued_to = None
        self.stolen_by = None
        self.dispatch_cycle = None


class ModelError(Exception):
    pass


class SchedulerModel:
    def __init__(self, mask=RESET_MASK, threshold=RESET_THRESHOLD, constants=None):
        self.constants = dict(globals_constants())
        if constants:
            self.constants.update(constants)
        self.cycle = -1
        self.events = collections.defaultdict(list)
        self.descriptors = []

        # configuration in force
        self.mask = mask
        self.threshold = threshold

        # ingress and window
        self.skid = collections.deque()
        self.weight_stage = collections.deque()
        self.ing_ready = True
        self.window = []
        self.arrivals = 0

        # select, issue, credits
        self.s2_groups = [None] * TILES
        self.rotation = 0
        self.sequence = 0
        self.outstanding = 0
        self.issued = 0
        self.entries = [0] * CLUSTERS
        self.pending = [0] * CLUSTERS
        self.work = [0] * CLUSTERS

        # steal arbiter
        self.thief_busy = [False] * CLUSTERS
        self.victim_busy = [False] * CLUSTERS
        self.grant_start = 0
        self.grants = 0
        self.refusals = 0
        self.short = [True] * CLUSTERS
        self.floor_threshold = 0

        # queue tiles, one queue per cluster
        self.sram = [collections.deque() for _ in range(CLUSTERS)]
        self.buffer = [collections.deque() for _ in range(CLUSTERS)]
        self.head_reads_last = [False] * CLUSTERS
        self.enq_now = None
        self.steal_now = None
        self.taken = set()

        # retire unit
        self.retire_head = 0
        self.retire_tail = 0
        self.rob = {}
        self.cmpl_buffer = [collections.deque() for _ in range(CLUSTERS)]
        self.cmpl_ready = [False] * CLUSTERS
        self.claimed = [False] * CLUSTERS
        self.slots = [[None] * 4 for _ in range(2)]
        self.slot_last = [[8 * half - 1] * 4 for half in range(2)]
        self.write_register = [None] * 4
        self.bank_prefers_east = [self.constant("BANK_TIE_RULE") == 1] * 4
        self.group_in_flight = None
        self.output = collections.deque()
        self.last_retire_count = 0
        self.drop_pulse = False
        self.retire_clocked = True
        self.retired = 0
        self.drops = 0

    # EVENT CALENDAR

    def at(self, cycle, kind, *args):
        self.events[cycle].append((kind,) + args)

    def constant(self, name):
        return self.constants[name]

    def begin(self, cycle):
        self.cycle = cycle
        self.enq_now = None
        self.steal_now = None
        for event in self.events.pop(cycle, []):
            getattr(self, "on_" + event[0])(*event[1:])

    def on_counters(self, cluster, entries, pending, work):
        self.entries[cluster] += entries
        self.pending[cluster] += pending
        self.work[cluster] += work

    def on_outstanding(self, delta):
        self.outstanding += delta

    def on_tile_enq(self, cluster, desc):
        self.enq_now = (cluster, desc)

    def on_tile_steal(self, victim, thief, threshold):
        self.steal_now = (victim, thief, threshold)

    def on_sram_append(self, cluster, desc):
        # A descriptor that the trace already took never reaches the queue,
        # so its head read report is made up here to keep entries balanced.
        if desc.ident in self.taken:
            self.at(self.cycle + REPORT_TO_COUNTERS - 1, "counters", cluster, -1, 0, 0)
            return
        self.sram[cluster].append(desc)
        if len(self.sram[cluster]) > QUEUE_ENTRIES:
            raise ModelError(f"cycle {self.cycle}: queue {cluster} holds more than {QUEUE_ENTRIES} entries")

    def on_sram_remove(self, cluster, desc):
        if desc in self.sram[cluster]:
            self.sram[cluster].remove(desc)

    def on_buffer_append(self, cluster, desc):
        if desc.ident in self.taken:
            return
        self.buffer[cluster].append(desc)
        if len(self.buffer[cluster]) > BUFFER_ENTRIES:
            raise ModelError(f"cycle {self.cycle}: dispatch buffer {cluster} overflows")

    def on_buffer_pop(self, cluster, desc):
        if self.buffer[cluster] and self.buffer[cluster][0] is desc:
            self.buffer[cluster].popleft()
        elif desc in self.buffer[cluster]:
            self.buffer[cluster].remove(desc)

    def on_steal_answer(self, victim, thief, ok, desc):
        self.thief_busy[thief] = False
        self.victim_busy[victim] = False
        if not ok:
            return
        self.entries[victim] -= 1
        self.pending[victim] -= 1
        self.work[victim] -= desc.weight
        self.pending[thief] += 1
        self.work[thief] += desc.weight
        desc.cluster = thief
        desc.stolen_by = thief
        self.at(self.cycle + DECISION_TO_THIEF_BUFFER - DECISION_TO_COUNTERS, "buffer_append", thief, desc)

    def on_retire_tail(self):
        self.retire_tail += 1

    # OUTPUTS OF THE CYCLE

    def dispatch_heads(self):
        return [self.buffer[c][0] if self.buffer[c] else None for c in range(CLUSTERS)]

    def writeback_lanes(self):
        return self.output[0] if self.output else []

    # CYCLE

    def finish(self, accepted, takes, completions, wb_ready):
        """Advance one cycle; accepted is the ingress descriptor or None,
        takes maps cluster to the descriptor taken, completions lists
        (cluster, data) handshakes and wb_ready is the writeback ready."""
        n = self.cycle

        # window choice and issue
        choice = self.window_choice()
        live = [g for g in self.s2_groups if g is not None]
        if self.constant("ISSUE_DROPS_BUSY_PICK"):
            live = [g for g in live if not self.thief_busy[g[1]]]
        pick = min(live)[1] if live else None
        issue = pick is not None and choice is not None and self.outstanding < CREDITS

        # first select stage, with the counters of this cycle
        s1_groups = self.select(pick)
        s1_live = [g for g in s1_groups if g is not None]
        s1_pick = min(s1_live)[1] if s1_live else None

        # steal arbiter
        self.arbitrate(pick if issue else None, pick, s1_pick)
        self.short = self.short_at_decision()
        self.floor_threshold = self.threshold

        # queue tiles and dispatch ports
        self.run_tiles(set(takes))
        for cluster, desc in takes.items():
            self.take(cluster, desc)

        # retire unit
        self.run_retire(completions, wb_ready)

        # issue, then the window insert in the same cycle
        if issue:
            entry = self.window.pop(choice)
            for other in self.window:
                if other[2] < entry[2] or self.constant("AGE_COUNTS_OLDER"):
                    other[1] = min(other[1] + 1, 2 * WINDOW_DEPTH)
            self.issue(entry[0], pick)
        self.s2_groups = s1_groups

        insert_ok = len(self.window) < WINDOW_DEPTH
        stage = self.weight_stage
        if self.constant("WEIGHT_STAGE"):
            if stage and insert_ok:
                self.window.append([stage.popleft(), 0, self.arrivals])
                self.arrivals += 1
            if self.skid and not stage:
                stage.append(self.skid.popleft())
        elif self.skid and insert_ok:
            self.window.append([self.skid.popleft(), 0, self.arrivals])
            self.arrivals += 1

        if accepted is not None:
            desc = Descriptor(len(self.descriptors), accepted, n)
            self.descriptors.append(desc)
            self.skid.append(desc)
            if len(self.skid) > 2:
                raise ModelError(f"cycle {n}: ingress accepted with the skid full")
        self.ing_ready = len(self.skid) < 2

    # WINDOW

    def window_choice(self):
        if not self.window:
            return None
        aged = [i for i, entry in enumerate(self.window) if entry[1] >= 2 * WINDOW_DEPTH]
        if aged:
            return min(aged, key=lambda i: self.window[i][2])
        return min(range(len(self.window)),
                   key=lambda i: (-self.window[i][0].weight, self.window[i][2]))

    # CLUSTER SELECT

    def select(self, s2_pick):
        """S1: the least key of each tile's four clusters, as (key, cluster) or None."""
        groups = []
        for tile in range(TILES):
            best = None
            for c in range(tile * QUEUES_PER_TILE, (tile + 1) * QUEUES_PER_TILE):
                if not (self.mask >> c) & 1:
                    continue
                if self.thief_busy[c]:
                    continue
                if self.entries[c] + (1 if s2_pick == c else 0) >= QUEUE_ENTRIES:
                    continue
                key = (self.work[c], self.pending[c], (c - self.rotation) % CLUSTERS)
                if best is None or key < best[0]:
                    best = (key, c)
            groups.append(best)
        return groups

    def issue(self, desc, cluster):
        n = self.cycle
        desc.issue_cycle = n
        desc.seq = self.sequence
        desc.issued_bits = with_sequence(desc.bits, self.sequence)
        desc.cluster = cluster
        desc.issued_to = cluster
        self.sequence = (self.sequence + 1) % 256
        self.rotation = (self.rotation + 1) % CLUSTERS
        self.issued += 1
        self.at(n + ISSUE_TO_COUNTERS, "counters", cluster, 1, 1, desc.weight)
        self.at(n + ISSUE_TO_COUNTERS, "outstanding", 1)
        self.at(n + ISSUE_TO_TILE_WRITE, "tile_enq", cluster, desc)
        self.at(n + ISSUE_TO_RETIRE_TAIL, "retire_tail")

    # STEAL ARBITER

    def reports_held(self):
        """Head reads and takes in the counters' capture flops and steals
        answered with ok, all counted at the end of this cycle."""
        reads = [0] * CLUSTERS
        taken = [0] * CLUSTERS
        stolen = [0] * CLUSTERS
        for event in self.events.get(self.cycle + 1, []):
            if event[0] == "steal_answer" and event[3]:
                stolen[event[1]] += 1
            if event[0] != "counters":
                continue
            _, cluster, entries, pending, _ = event
            if entries < 0 and pending == 0:
                reads[cluster] -= entries
            elif pending < 0 and entries == 0:
                taken[cluster] -= pending
        return reads, taken, stolen

    def short_at_decision(self):
        """Per cluster, whether a grant in the next cycle could find its queue
        below the floor at the victim tile's decision."""
        floor = max(self.threshold, 2)
        reads, taken, stolen = self.reports_held()
        short = [False] * CLUSTERS
        for c in range(CLUSTERS):
            queued = self.entries[c] - reads[c] - stolen[c]
            buffered = self.pending[c] - self.entries[c] + reads[c] - taken[c]
            slots = min(max(BUFFER_ENTRIES - buffered, 0), BUFFER_ENTRIES)

            # One head read per cycle up to the decision, each into a slot
            # that was free two cycles before the grant or that a take has
            # freed since. Whatever its ready, the cluster is taken to take
            # in the last cycle, this one and the grant's.
            short[c] = queued < floor + min(READS_TO_DECISION, slots + 3)
        return short

    def arbitrate(self, issue_cluster, s2_pick, s1_pick):
        if self.threshold == 0:
            return

        # victim
        # The short flags were formed in the last cycle, so a grant waits a
        # cycle after a threshold change.
        if self.threshold != self.floor_threshold:
            return
        victim = None
        for c in range(CLUSTERS):
            if self.victim_busy[c] or self.short[c]:
                continue
            if victim is None or self.entries[c] > self.entries[victim]:
                victim = c
        if victim is None:
            return

        # thief
        blocked = {issue_cluster}
        if self.constant("THIEF_SKIPS_PICK"):
            blocked |= {s2_pick, s1_pick}
        for step in range(CLUSTERS):
            c = (self.grant_start + step) % CLUSTERS
            if not (self.mask >> c) & 1 or self.pending[c] or self.thief_busy[c] or c in blocked or c == victim:
                continue
            self.thief_busy[c] = True
            self.victim_busy[victim] = True
            self.grants += 1
            if self.constant("GRANT_START_AFTER_THIEF"):
                self.grant_start = (c + 1) % CLUSTERS
            else:
                self.grant_start = (self.grant_start + 1) % CLUSTERS
            self.at(self.cycle + GRANT_TO_DECISION, "tile_steal", victim, c, self.threshold)
            return

    # QUEUE TILES

    def run_tiles(self, taking):
        n = self.cycle
        steal_read = [False] * CLUSTERS
        enq = self.enq_now

        if self.steal_now is not None:
            victim, thief, threshold = self.steal_now
            count = len(self.sram[victim])
            if count < max(threshold, 2):
                ok, desc = False, None
                self.refusals += 1
            elif enq is not None and enq[0] == victim:
                ok, desc = True, enq[1]
                enq = None
            else:
                ok, desc = True, self.sram[victim][-1]
                steal_read[victim] = True
                self.at(n + 1, "sram_remove", victim, desc)
            self.at(n + DECISION_TO_COUNTERS, "steal_answer", victim, thief, ok, desc)

        if enq is not None:
            self.at(n + 1, "sram_append", enq[0], enq[1])

        for c in range(CLUSTERS):
            reads_now = False
            if self.sram[c] and not steal_read[c]:
                used = len(self.buffer[c]) + (1 if self.head_reads_last[c] else 0)
                if self.constant("HEAD_READ_SEES_TAKE") and c in taking:
                    used -= 1
                if used < BUFFER_ENTRIES:
                    desc = self.sram[c][0]
                    reads_now = True
                    self.at(n + 1, "sram_remove", c, desc)
                    self.at(n + HEAD_READ_TO_BUFFER, "buffer_append", c, desc)
                    self.at(n + REPORT_TO_COUNTERS, "counters", c, -1, 0, 0)
            self.head_reads_last[c] = reads_now

    def take(self, cluster, desc):
        n = self.cycle
        desc.dispatch_cycle = n
        self.taken.add(desc.ident)
        owner = desc.cluster if desc.cluster is not None else cluster
        self.at(n + REPORT_TO_COUNTERS, "counters", owner, 0, -1, -desc.weight)
        if self.buffer[owner] and desc in self.buffer[owner]:
            self.at(n + 1, "buffer_pop", owner, desc)
        elif desc in self.sram[owner]:
            # Taken in the trace before the model read it: drop it from the
            # queue and report the head read that will now never happen.
            self.sram[owner].remove(desc)
            self.at(n + REPORT_TO_COUNTERS, "counters", owner, -1, 0, 0)

    # RETIRE UNIT

    def in_window(self, seq):
        return (seq - self.retire_head) % 256 < self.retire_tail - self.retire_head

    def run_retire(self, completions, wb_ready):
        n = self.cycle
        awake = (self.retire_tail != self.retire_head or any(self.cmpl_buffer)
                 or any(slot is not None for row in self.slots for slot in row)
                 or any(entry is not None for entry in self.write_register)
                 or self.last_retire_count != 0 or self.group_in_flight is not None
                 or bool(self.output) or self.drop_pulse)

        # bank write select, second step
        taken = [[False] * 4 for _ in range(2)]
        choice = [None] * 4
        dropped = False
        for bank in range(4):
            pending = self.write_register[bank]
            ok = [False, False]
            for half in range(2):
                slot = self.slots[half][bank]
                if slot is None:
                    continue
                seq = slot[1][0]
                duplicate = seq in self.rob or (pending is not None and pending[0] == seq)
                ok[half] = self.in_window(seq) and not duplicate
                if not ok[half]:
                    self.drops += 1
                    dropped = True
                    taken[half][bank] = True
            if ok[0] and ok[1]:
                winner = 1 if self.bank_prefers_east[bank] else 0
                self.bank_prefers_east[bank] = not self.bank_prefers_east[bank]
            elif ok[0] or ok[1]:
                winner = 0 if ok[0] else 1
                if self.constant("BANK_TIE_RULE") == 2:
                    self.bank_prefers_east[bank] = winner == 0
            else:
                continue
            taken[winner][bank] = True
            choice[bank] = self.slots[winner][bank][1]

        # bank write select, first step
        # Only the head entry of a buffer is offered, and only to an empty slot,
        # so a slot taken in this cycle is loaded again in the next.
        pops = set()
        picked = set()
        slots = [[None] * 4 for _ in range(2)]
        for half in range(2):
            for bank in range(4):
                slot = self.slots[half][bank]
                if slot is not None:
                    if taken[half][bank]:
                        pops.add(slot[0])
                    else:
                        slots[half][bank] = slot
                    continue
                last = self.slot_last[half][bank]
                for step in range(1, 9):
                    c = 8 * half + (last - 8 * half + step) % 8
                    buffer = self.cmpl_buffer[c]
                    if buffer and not self.claimed[c] and buffer[0][0] % 4 == bank:
                        slots[half][bank] = (c, buffer[0])
                        self.slot_last[half][bank] = c
                        picked.add(c)
                        break

        # head advance
        count = 0
        if len(self.output) + (self.group_in_flight is not None) < OUTPUT_GROUPS:
            while count < 4 and (self.retire_head + count) % 256 in self.rob:
                count += 1
        group = None
        if count:
            group = []
            for k in range(count):
                seq = (self.retire_head + k) % 256
                group.append((seq, self.rob.pop(seq)))
            self.retire_head += count
            self.retired += count
            self.at(n + self.constant("RETIRE_TO_CREDIT"), "outstanding", -count)

        # output queue and writeback port
        if self.output and wb_ready:
            self.output.popleft()
        if self.group_in_flight is not None:
            self.output.append(self.group_in_flight)
        self.group_in_flight = group
        self.last_retire_count = count

        # flags and write registers
        for bank in range(4):
            if self.constant("CMPL_EXTRA_STAGE"):
                if self.write_register[bank] is not None:
                    seq, data = self.write_register[bank]
                    self.rob[seq] = data
                self.write_register[bank] = choice[bank]
            elif choice[bank] is not None:
                self.rob[choice[bank][0]] = choice[bank][1]
        self.drop_pulse = dropped

        # completion buffers
        for c in pops:
            self.cmpl_buffer[c].popleft()
            self.claimed[c] = False
        for c in picked:
            self.claimed[c] = True
        self.slots = slots
        for c, data in completions:
            self.cmpl_buffer[c].append(((data >> 64) & 0xFF, data & ((1 << 64) - 1)))

        # The ready flops sit behind the unit's root gate, which opens one cycle
        # after the unit wakes, so ready rises a cycle late from idle.
        if self.retire_clocked:
            for c in range(CLUSTERS):
                held = len(self.cmpl_buffer[c])
                if not self.constant("CMPL_READY_SEES_REMOVAL") and c in pops:
                    held += 1
                self.cmpl_ready[c] = awake and held < COMPLETION_ENTRIES
        self.retire_clocked = awake


def globals_constants():
    names = ["WEIGHT_STAGE", "AGE_COUNTS_OLDER", "ISSUE_DROPS_BUSY_PICK", "THIEF_SKIPS_PICK", "GRANT_START_AFTER_THIEF",
             "HEAD_READ_SEES_TAKE", "CMPL_READY_SEES_REMOVAL", "BANK_TIE_RULE", "CMPL_EXTRA_STAGE", "RETIRE_TO_CREDIT",
             "CONFIG_RECORD_LAG", "CONFIG_RECORD_USUAL_LAG"]
    return {name: globals()[name] for name in names}
