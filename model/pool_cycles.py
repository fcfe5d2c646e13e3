#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gcr_model as gm  # noqa: E402

STREAMS = 4
BUFFERS = STREAMS + 2
PAGE_WORDS = gm.PAGE_WORDS
UNIT_WORDS = gm.UNIT_WORDS
DIES = gm.DIES
NEVER = 1 << 62

# Latencies in clk cycles, counted as in the units note
ALLOC_TO_WORD = 2          # pool grant decision to the first word taken into the buffer
VERDICT_TO_READY = 4       # word 65 taken to page_ready (close_fire, FULL, bind, bound)
READY_TO_ELIGIBLE = 1      # ready_copy in the arbiter
REQUEST_TO_CHANNEL = 1     # slot_req_valid register
GRANT_TO_START = 2         # grant decided by the channel to grant_fire and the first read
START_TO_WORD = 4          # first read to word 0 on prog_data
DONE_TO_ELIGIBLE = 2       # die_done on the pins to die_blocked low
SEND_TO_TRAIL = 2          # send_start register and SENDING state
WRITE_TO_SRAM = 4          # packer write to the SRAM edge
READ_TO_SRAM = 1           # read issue to the SRAM edge
START_CYCLE = 16           # first ingress word, after the initial allocations

STALL_KINDS = ("die idle, head behind", "both dies busy", "die, other in transfer",
               "port", "other")


class Workload:
    def __init__(self, units, dies, program_cycles, grant_lead, gaps):
        self.units = units              # stream of every unit, in order
        self.dies = dies                # dies[stream][page]
        self.program_cycles = program_cycles
        self.grant_lead = grant_lead
        self.gaps = gaps                # idle cycles before unit n


def read_workload(text):
    model = gm.GcrModel(STREAMS)
    units = []
    gaps = {}
    program_cycles = 2000
    grant_lead = 5
    for _, command in gm.parse_stimulus(text):
        name = command[0]
        if name == "channel" and command[1] == "program_cycles":
            program_cycles = command[2]
        elif name == "channel" and command[1] == "grant_lead":
            grant_lead = command[2]
        elif name == "idle":
            gaps[len(units)] = gaps.get(len(units), 0) + command[1]
        elif name in ("reset", "fail", "flush_during", "flush_behind", "scan", "scan_build"):
            raise gm.CaseError("the cycle model does not take %s commands" % name)
        if name == "unit" and command[4] != "good":
            raise gm.CaseError("the cycle model takes good units only")
        before = len(model.events)
        model.execute(command)
        if name == "unit":
            event = [event for event in model.events[before:] if event[0] == "unit"][0]
            units.append(event[1])

    dies = []
    for stream in model.streams:
        start = stream.current[1] if stream.current else 4 * stream.index
        bound = {page.sequence: page.address >> 28 for page in stream.bound}
        count = sum(1 for unit in units if unit == stream.index) * UNIT_WORDS // PAGE_WORDS + 2
        dies.append([bound.get(page, (start + page) % DIES) for page in range(count)])
    return Workload(units, dies, program_cycles, grant_lead, gaps)


class Page:
    def __init__(self, stream, sequence, die, slot):
        self.stream = stream
        self.sequence = sequence
        self.die = die
        self.slot = slot
        self.ready_at = NEVER           # page_ready seen by the pool
        self.claimed = False
        self.start = None               # first read


class Slot:
    def __init__(self, index):
        self.index = index
        self.free_at = 0                # FREE from this cycle
        self.page = None                # page being filled
        self.sending = None             # page being read while a new page trails it
        self.trail_at = NEVER           # a new page may be placed from this cycle


class PoolCycles:
    def __init__(self, workload, streaming=False, trail_from=SEND_TO_TRAIL):
        self.work = workload
        self.streaming = streaming
        self.trail_from = trail_from
        self.slots = [Slot(index) for index in range(BUFFERS)]

        # streams
        self.words = [0] * STREAMS
        self.buffers = [dict() for _ in range(STREAMS)]     # page -> (slot, usable from)
        self.request_at = [0] * STREAMS                       # alloc_request seen from this cycle
        self.request_page = [0] * STREAMS
        self.pages = {}

        # arbiter, channel and dies
        self.pointer = 0
        self.die_free = [0] * DIES
        self.requests = collections.deque()
        self.waiting = None
        self.last_start = -NEVER
        self.running = None

        # pair write ports
        self.skid = [None] * (BUFFERS // 2)    # parity waiting in each pair's skid

        # figures
        self.first = None
        self.last = None
        self.stalls = collections.Counter()
        self.pair_stalls = 0
        self.placed = None

    # POOL

    def page_of(self, stream, sequence, slot):
        page = Page(stream, sequence, self.work.dies[stream][sequence], slot)
        self.pages[(stream, sequence)] = page
        return page

    def allocate(self, now):
        streams = [s for s in range(STREAMS) if self.request_at[s] is not None and self.request_at[s] <= now]
        if not streams:
            return
        stream = streams[0]
        free = [slot for slot in self.slots if slot.page is None and slot.sending is None and slot.free_at <= now]
        if not free and self.streaming:
            free = sorted((slot for slot in self.slots if slot.page is None and slot.trail_at <= now),
                          key=lambda slot: slot.sending.start)
        if not free:
            return
        slot = free[0]
        sequence = self.request_page[stream]
        slot.page = self.page_of(stream, sequence, slot)
        self.buffers[stream][sequence] = (slot, now + ALLOC_TO_WORD)
        self.request_at[stream] = None

    # ARBITER

    def request(self, now):
        eligible = [page for page in self.pages.values()
                    if not page.claimed and page.ready_at + READY_TO_ELIGIBLE <= now
                    and self.die_free[page.die] <= now]
        if not eligible:
            return
        order = lambda page: ((page.stream - self.pointer) % STREAMS, page.sequence)
        page = min(eligible, key=order)
        page.claimed = True
        self.die_free[page.die] = NEVER
        self.requests.append((page, now + REQUEST_TO_CHANNEL))
        self.pointer = (page.stream + 1) % STREAMS

    # CHANNEL AND TRANSFER

    def grant(self, now):
        if self.waiting is not None and self.waiting.start + START_TO_WORD <= now:
            self.running = self.waiting
            self.waiting = None
        if self.waiting is not None or not self.requests or self.requests[0][1] > now:
            return
        if self.running is not None:
            index = now - self.running.start - START_TO_WORD
            if index < PAGE_WORDS - 1 and index < PAGE_WORDS - 2 - self.work.grant_lead:
                return
        page, _ = self.requests.popleft()
        start = max(now + GRANT_TO_START, self.last_start + PAGE_WORDS)
        page.start = start
        self.last_start = start
        self.waiting = page

        slot = page.slot
        slot.page = None
        slot.free_at = start + PAGE_WORDS
        if self.streaming:
            slot.sending = page
            slot.trail_at = start + self.trail_from
        last_word = start + START_TO_WORD + PAGE_WORDS - 1
        self.die_free[page.die] = last_word + self.work.program_cycles + DONE_TO_ELIGIBLE
        del self.pages[(page.stream, page.sequence)]

    def retire(self, now):
        for slot in self.slots:
            if slot.sending is not None and slot.free_at <= now:
                slot.sending = None
                slot.trail_at = NEVER

    def reading(self, now):
        # The slot read at the SRAM edge that ends cycle now, and the word.
        for page in (self.running, self.waiting):
            if page is not None and page.start is not None:
                word = now - READ_TO_SRAM - page.start
                if 0 <= word < PAGE_WORDS:
                    return page.slot.index, word
        return None, None

    # INGRESS AND PACKERS

    def read_parity(self, pair, now):
        read_slot, read_word = self.reading(now + WRITE_TO_SRAM)
        if read_slot is None or read_slot // 2 != pair:
            return None
        return read_word % 2

    def place(self, slot, word, now):
        # The read always has its SRAM. A write that finds its SRAM taken by
        # the read or by the skid draining waits in the skid, and the packer
        # stalls only when the skid is held by a read of the same parity.
        if not self.streaming:
            return True
        pair = slot.index // 2
        read = self.read_parity(pair, now)
        held = self.skid[pair]
        draining = held if held is not None and held != read else None
        parity = word % 2
        if parity != read and parity != draining:
            self.skid[pair] = None if draining is not None else held
            return True
        if held is None or draining is not None:
            self.skid[pair] = parity
            return True
        return False

    def drain(self, now, placed):
        if not self.streaming:
            return
        for pair, held in enumerate(self.skid):
            if held is not None and pair != placed and held != self.read_parity(pair, now):
                self.skid[pair] = None

    def take(self, unit, word_in_unit, now):
        stream = self.work.units[unit]
        position = self.words[stream]
        sequence, word = divmod(position, PAGE_WORDS)
        held = self.buffers[stream].get(sequence)
        if held is None or held[1] > now:
            return False
        slot = held[0]
        before = slot.sending
        if before is not None and before.start is not None and slot.page.sequence == sequence \
                and slot.page.stream == stream:
            assert now > before.start + word, (
                "cycle %d: word %d of stream %d page %d overtakes the read of slot %d started at %d"
                % (now, word, stream, sequence, slot.index, before.start))
        if not self.place(slot, word, now):
            self.pair_stalls += 1
            return False
        self.placed = slot.index // 2

        # Only a unit that runs to the page end asks for the next buffer, two
        # words ahead. One that starts at word 510 or 511 asks in the same cycle.
        self.words[stream] += 1
        first = word - word_in_unit
        if word >= PAGE_WORDS - 3 and first >= PAGE_WORDS - UNIT_WORDS and self.request_page[stream] != sequence + 1:
            self.request_at[stream] = now if word_in_unit == 0 and word >= PAGE_WORDS - 2 else now + 1
            self.request_page[stream] = sequence + 1
        if word_in_unit == UNIT_WORDS - 1:
            first = position - (UNIT_WORDS - 1)
            if first // PAGE_WORDS != sequence:
                self.close(stream, first // PAGE_WORDS, now)
            if word == PAGE_WORDS - 1:
                self.close(stream, sequence, now)
        return True

    def close(self, stream, sequence, now):
        slot, _ = self.buffers[stream].pop(sequence)
        page = slot.page
        assert page.sequence == sequence and page.stream == stream
        page.ready_at = now + VERDICT_TO_READY

    # STALL PROBE

    def classify(self, now):
        # Rows of the stall table in the verification note, judged from the
        # closed pages in the pool while ingress waits.
        closed = [page for page in self.pages.values() if page.ready_at <= now]
        sending = any(page is not None and page.start <= now < page.start + PAGE_WORDS
                      for page in (self.running, self.waiting))
        held = [page for page in closed if not page.claimed]
        waiting_grant = [page for page in closed if page.claimed]
        if not sending:
            if held and all(self.die_free[page.die] > now for page in held):
                return "both dies busy"
            if any(self.die_free[page.die] <= now for page in held):
                return "die idle, head behind"
            return "other"
        if waiting_grant or self.waiting is not None:
            return "port"
        if held:
            return "die, other in transfer"
        return "other"

    # RUN

    def run(self):
        units = self.work.units
        unit, word_in_unit = 0, 0
        now = 0
        ready_from = START_CYCLE
        for stream in range(STREAMS):
            self.request_at[stream] = 0
            self.request_page[stream] = 0
        while unit < len(units):
            self.retire(now)
            self.request(now)
            self.grant(now)
            self.placed = None
            if now >= ready_from:
                if self.take(unit, word_in_unit, now):
                    if self.first is None:
                        self.first = now
                    self.last = now
                    word_in_unit += 1
                    if word_in_unit == UNIT_WORDS:
                        unit, word_in_unit = unit + 1, 0
                        ready_from = now + 1 + self.work.gaps.get(unit, 0)
                elif self.first is not None:
                    self.stalls[self.classify(now)] += 1
            self.allocate(now)
            self.drain(now, self.placed)
            now += 1
        return self

    def span(self):
        return self.last - self.first + 1

    def cycles_per_unit(self):
        units = len(self.work.units)
        return (self.span() * 1000 + units // 2) // units / 1000.0


def simulate(text, streaming=False, program_cycles=None, trail_from=SEND_TO_TRAIL):
    workload = read_workload(text)
    if program_cycles is not None:
        workload.program_cycles = program_cycles
    return PoolCycles(workload, streaming, trail_from).run()


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the Trailhead-GCR page buffer pool.")
    parser.add_argument("stimulus", type=pathlib.Path, nargs="+")
    parser.add_argument("--streaming", action="store_true",
                        help="paired buffers, a new page trails the read of the page in transfer")
    parser.add_argument("--program-cycles", type=int)
    parser.add_argument("--stalls", action="store_true")
    arguments = parser.parse_args()

    for path in arguments.stimulus:
        result = simulate(path.read_text(), arguments.streaming, arguments.program_cycles)
        prefix = "" if path.stem == "workload" else path.stem + "_"
        if len(arguments.stimulus) > 1:
            print("# %s" % path)
        print("FIGURE %scycles_per_unit %.3f" % (prefix, result.cycles_per_unit()))
        if arguments.stalls:
            total = sum(result.stalls.values())
            print("stall cycles %d" % total)
            for kind in STALL_KINDS:
                print("  %-24s %6d" % (kind, result.stalls[kind]))
            if arguments.streaming:
                print("  %-24s %6d" % ("pair port", result.pair_stalls))


if __name__ == "__main__":
    main()
