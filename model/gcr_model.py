#!/usr/bin/env python3
import argparse
import collections
import sys
import zlib

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
UNIT_WORDS = 66
PAGE_WORDS = 512
DIES = 16
PAD_WORD = MASK64

SEED_MIX = 0xA5A5A5A5
DATA_SEED_FACTOR = 0x9E3779B1
DATA_HIGH_STEP = 0x85EBCA77
DATA_LOW_STEP = 0x01000193

ADDRESS_SPACE = 0x400
COUNTER_NAMES = (
    "UNITS_IN",
    "CRC_ERRORS",
    "FRAME_ERRORS",
    "PAGES_SENT",
    "RECORDS_OUT",
    "STRAY_EVENTS",
    "PROGRAM_FAILS",
)


class CaseError(ValueError):
    pass


# UNIT WORDS

def words_to_bytes(words):
    return b"".join(word.to_bytes(8, "little") for word in words)


def crc32_words(words):
    return zlib.crc32(words_to_bytes(words)) & MASK32


def unit_crc(words):
    return crc32_words([words[0], words[1] & MASK32] + list(words[2:UNIT_WORDS]))


def unit_words(lba, stamp, seed):
    words = [((seed ^ SEED_MIX) << 32) | lba, stamp]
    for index in range(2, UNIT_WORDS):
        high = (seed * DATA_SEED_FACTOR + index * DATA_HIGH_STEP) & MASK32
        low = (seed ^ (index * DATA_LOW_STEP)) & MASK32
        words.append((high << 32) | low)
    words[1] = (unit_crc(words) << 32) | stamp
    return words


def parse_kind(kind):
    if kind in ("good", "crc", "nolast"):
        return kind, None
    if kind.startswith("short:"):
        text = kind[len("short:"):]
        if not text.isdigit() or not 1 <= int(text) < UNIT_WORDS:
            raise CaseError("short length must be 1 to 65: " + kind)
        return "short", int(text)
    raise CaseError("unknown unit kind: " + kind)


def unit_beats(lba, stamp, seed, kind):
    """Words offered on ingress for one unit command, as (word, last) pairs."""
    form, length = parse_kind(kind)
    words = unit_words(lba, stamp, seed)
    if form == "crc":
        words[1] ^= 1 << 32
    if form == "short":
        words = words[:length]
    beats = [(word, False) for word in words]
    if form == "nolast":
        beats += [(0, False), (0, True)]
    else:
        beats[-1] = (beats[-1][0], True)
    return beats


def page_address(die, block, index):
    return (die << 28) | (block << 16) | (index << 9)


# STIMULUS

def number(text, base, line_number):
    try:
        value = int(text, base)
    except ValueError:
        raise CaseError("line %d: bad number %r" % (line_number, text)) from None
    if value < 0:
        raise CaseError("line %d: negative number %r" % (line_number, text))
    return value


def hex32(text, line_number):
    value = number(text, 16, line_number)
    if value > MASK32:
        raise CaseError("line %d: %r exceeds 32 bits" % (line_number, text))
    return value


def parse_stimulus(text):
    commands = []
    ended = False
    for line_number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if ended:
            raise CaseError("line %d: command after end" % line_number)
        fields = line.split(" ")
        name, arguments = fields[0], fields[1:]
        shapes = {
            "reg": 2, "unit": 4, "flush": 0, "flush_during": 1, "flush_behind": 1,
            "fail": 1,
            "idle": 1, "channel": None, "mapper": 2, "reset": None, "settle": 0, "taken": 1, "scan": 1,
            "scan_build": 0,
            "end": 0,
        }
        if name not in shapes:
            raise CaseError("line %d: unknown command %r" % (line_number, name))
        if shapes[name] is not None and len(arguments) != shapes[name]:
            raise CaseError("line %d: %s takes %d fields" % (line_number, name, shapes[name]))

        if name == "reg":
            command = (name, hex32(arguments[0], line_number), hex32(arguments[1], line_number))
        elif name == "unit":
            lba, stamp, seed = (hex32(field, line_number) for field in arguments[:3])
            parse_kind(arguments[3])
            command = (name, lba, stamp, seed, arguments[3])
        elif name in ("flush_during", "flush_behind"):
            word = number(arguments[0], 10, line_number)
            if word > 20:
                raise CaseError("line %d: %s word above 20" % (line_number, name))
            command = (name, word)
        elif name == "fail":
            address = hex32(arguments[0], line_number)
            if address & 0x1FF:
                raise CaseError("line %d: fail address has an offset" % line_number)
            command = (name, address)
        elif name in ("idle", "taken", "scan"):
            command = (name, number(arguments[0], 10, line_number))
        elif name == "channel":
            command = parse_channel(arguments, line_number)
        elif name == "mapper":
            if arguments[0] == "stall":
                command = (name, "stall", number(arguments[1], 10, line_number))
            elif arguments[0] == "ready_pattern":
                command = (name, "ready_pattern", hex32(arguments[1], line_number))
            else:
                raise CaseError("line %d: unknown mapper knob" % line_number)
        elif name == "reset":
            command = parse_reset(arguments, line_number)
        else:
            command = (name,)
        if name == "end":
            ended = True
        commands.append((line_number, command))
    if not ended:
        raise CaseError("stimulus has no end command")
    return commands


def parse_channel(arguments, line_number):
    if len(arguments) == 2 and arguments[0] in ("grant_lead", "program_cycles"):
        return ("channel", arguments[0], number(arguments[1], 10, line_number))
    if len(arguments) == 3 and arguments[0] in ("busy", "hold"):
        die = number(arguments[1], 10, line_number)
        if die >= DIES:
            raise CaseError("line %d: die above 15" % line_number)
        return ("channel", arguments[0], die, number(arguments[2], 10, line_number))
    raise CaseError("line %d: unknown channel knob" % line_number)


def parse_reset(arguments, line_number):
    if len(arguments) == 2 and arguments[0] in ("core", "fabric"):
        return ("reset", arguments[0], number(arguments[1], 10, line_number))
    if len(arguments) == 4 and arguments[0] == "both":
        address = hex32(arguments[2], line_number)
        if address & 3 or address >= ADDRESS_SPACE:
            raise CaseError("line %d: reset both needs a word address" % line_number)
        return ("reset", "both", number(arguments[1], 10, line_number), address,
                hex32(arguments[3], line_number))
    raise CaseError("line %d: reset core N, reset fabric N or reset both N ADDR VALUE" % line_number)


# PAGES AND RECORDS

class Page:
    def __init__(self, stream, sequence, position):
        self.stream = stream
        self.sequence = sequence
        self.position = position   # position in the superblock at filling
        self.words = []
        self.units = []            # records of units that start here
        self.offset = 0            # words of a split unit at the start
        self.fill = None
        self.split = False
        self.reason = None
        self.footer = None
        self.address = None
        self.failed = False
        self.head = None           # page that holds the head of the unit at the start
        self.successor = None      # page that holds the tail of the last unit


class Record:
    def __init__(self, lba, page, offset):
        self.lba = lba
        self.pages = [page]
        self.offset = offset

    @property
    def address(self):
        return self.pages[0].address + self.offset

    def expected(self):
        return all(page.address is not None and not page.failed for page in self.pages)


class Stream:
    def __init__(self, model, index):
        self.model = model
        self.index = index
        self.sequence = 0
        self.fill_position = 0
        self.bind_position = 0
        self.current = None        # (block, start die)
        self.queued = None
        self.waiting = collections.deque()
        self.bound = []
        self.page = Page(index, 0, 0)

    @property
    def fill(self):
        return len(self.page.words)

    def last_page(self):
        return self.fill_position == self.model.superblock_pages() - 1

    # FILLING

    def start_unit(self):
        # Taken at word 0, before the verdict, so a discarded unit can end a superblock too.
        if self.fill and self.fill + UNIT_WORDS > PAGE_WORDS and self.last_page():
            self.close_page("superblock")
            return True
        return False

    def accept(self, lba, words):
        record = Record(lba, self.page, self.fill)
        self.page.units.append(record)
        taken = 0
        while taken < len(words):
            room = PAGE_WORDS - self.fill
            chunk = words[taken:taken + room]
            self.page.words.extend(chunk)
            taken += len(chunk)
            if self.fill == PAGE_WORDS:
                self.page.split = taken < len(words)
                self.close_page("full")
                if taken < len(words):
                    record.pages.append(self.page)
                    self.page.offset = len(words) - taken
                    self.page.head = record.pages[0]
                    record.pages[0].successor = self.page
        return record

    def flush(self):
        if self.fill:
            self.close_page("flush")
            return True
        return False

    def close_page(self, reason):
        page = self.page
        page.fill = len(page.words)
        page.words.extend([PAD_WORD] * (PAGE_WORDS - page.fill))
        page.footer = crc32_words(page.words)
        page.reason = reason
        self.model.note("close", self.index, page.sequence, reason, page.fill, page.position)
        self.waiting.append(page)

        self.sequence += 1
        self.fill_position += 1
        if self.fill_position >= self.model.superblock_pages():
            self.fill_position = 0
        self.page = Page(self.index, self.sequence, self.fill_position)
        self.bind()
        if page.address is None:
            self.model.note("waiting", self.index, page.sequence)

    # BINDING

    def bind(self):
        while self.waiting and self.current is not None:
            page = self.waiting.popleft()
            block, start_die = self.current
            die = (start_die + self.bind_position) % DIES
            page.address = page_address(die, block, self.bind_position // DIES)
            page.failed = page.address in self.model.failing
            self.bound.append(page)
            self.model.note("bind", self.index, page.sequence, page.address)

            self.bind_position += 1
            if self.bind_position >= self.model.superblock_pages():
                self.bind_position = 0
                self.current = self.queued
                self.queued = None
                self.model.note("switch", self.index, page.sequence, self.current)

    def open_block(self, value):
        self.current = (value & 0xFFF, (value >> 16) & 0xF)
        self.bind_position = 0
        # Pages that wait for an address take the first positions
        self.fill_position = len(self.waiting) % self.model.superblock_pages()
        self.page.position = self.fill_position
        self.bind()

    def next_block(self, value):
        block = (value & 0xFFF, (value >> 16) & 0xF)
        if self.current is None:
            self.current = block
            self.bind_position = 0
            self.bind()
        else:
            self.queued = block


# BLOCK

class GcrModel:
    def __init__(self, streams=4):
        if not 3 <= streams <= 5:
            raise CaseError("STREAMS must be 3 to 5")
        self.streams_count = streams
        self.failing = set()
        self.events = []
        self.core_resets = 0
        self.flush_after_unit = False
        self.settles = []          # (epoch, counters) of every settle command
        self.flushes = []          # (epoch, pages closed) of every flush command
        self.reset_core()

    def reset_core(self):
        self.seq_now = 0
        self.thresholds = [0] * (self.streams_count - 1)
        self.pages_per_block = 127
        self.irq_enable = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.records = []
        self.streams = [Stream(self, index) for index in range(self.streams_count)]
        self.fail_address = 0      # None once two failures may have crossed
        self.failed_seen = set()
        self.fails_cleared = 0

    def note(self, *event):
        self.events.append(event)

    def superblock_pages(self):
        return DIES * (self.pages_per_block + 1)

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & MASK32

    def classify(self, stamp):
        age = (self.seq_now - stamp) & MASK32
        return sum(1 for threshold in self.thresholds if age >= threshold)

    # INGRESS

    def take_unit(self, beats):
        words = [word for word, _ in beats]
        stream = None
        padded = False
        if len(words) >= 2:
            stream = self.streams[self.classify(words[1] & MASK32)]
            padded = stream.start_unit()

        if len(words) != UNIT_WORDS:
            verdict = "frame"
        elif unit_crc(words) != words[1] >> 32:
            verdict = "crc"
        else:
            verdict = "good"

        if verdict == "good":
            self.count("UNITS_IN")
            crossing = stream.fill + UNIT_WORDS > PAGE_WORDS
            record = stream.accept(words[0] & MASK32, words)
            self.records.append(record)
            self.note("unit", stream.index, crossing, record)
            return record
        self.count("CRC_ERRORS" if verdict == "crc" else "FRAME_ERRORS")
        crossing = stream is not None and stream.fill + UNIT_WORDS > PAGE_WORDS
        self.note("discard", None if stream is None else stream.index, verdict, crossing, padded)
        return None

    def flush(self):
        closed = [stream.page for stream in self.streams if stream.fill]
        for stream in self.streams:
            stream.flush()
        # Only pages bound at once, because a page waiting for a block is not requested
        self.flushes.append((self.core_resets, [page.address for page in closed if page.address is not None]))

    # REGISTERS

    # The model has no time, so every page closed before the clear is taken as
    # programmed before it. A case must drain the channel ahead of a clear.
    def clear_errors(self):
        for name in ("CRC_ERRORS", "FRAME_ERRORS", "STRAY_EVENTS"):
            self.counters[name] = 0
        self.fails_cleared = sum(1 for page in self.pages() if page.failed)

    def write(self, address, value):
        """Returns False for a transfer that gets an ERROR response."""
        if address & 3 or address >= ADDRESS_SPACE:
            return False
        streams = self.streams_count
        if address == 0x004:
            if value & 1:
                self.flush()
            if value & 2:
                self.clear_errors()
        elif address == 0x010:
            self.irq_enable = value & 0x3F
        elif address == 0x014:
            self.seq_now = value
        elif address == 0x018:
            self.pages_per_block = value & 0x7F
        elif address in (0x000, 0x008, 0x00C) or 0x01C <= address <= 0x038:
            pass
        elif 0x040 <= address < 0x040 + 4 * (streams - 1):
            self.thresholds[(address - 0x040) // 4] = value
        elif 0x080 <= address < 0x080 + 8 * streams:
            stream = self.streams[(address - 0x080) // 8]
            if address & 4:
                stream.next_block(value)
            else:
                stream.open_block(value)
        else:
            return False
        return True

    # COMMANDS

    def execute(self, command):
        name = command[0]
        if self.flush_after_unit and name not in ("unit", "channel", "mapper"):
            raise CaseError("flush_during must be followed by a unit")
        if name == "reg":
            self.write(command[1], command[2])
        elif name == "unit":
            record = self.take_unit(unit_beats(*command[1:]))
            if self.flush_after_unit:
                self.flush_after_unit = False
                self.flush()
            return record
        elif name == "flush":
            self.flush()
        elif name in ("flush_during", "flush_behind"):
            self.flush_after_unit = True
        elif name == "fail":
            self.failing.add(command[1])
        elif name == "reset" and command[1] in ("core", "both"):
            # The write pending at a reset both never takes effect.
            self.core_resets += 1
            self.note("reset")
            self.reset_core()
        elif name == "settle":
            self.settle()
        return None

    @staticmethod
    def released(record):
        # A page whose last unit continues in a page without an outcome holds
        # all its records.
        successor = record.pages[0].successor
        return record.expected() and (successor is None or successor.address is not None)

    def settle(self):
        # Every page bound before a settle has been programmed, so a single new
        # failure since the last settle fixes PROGRAM_FAIL_ADDR.
        failed = [page for page in self.pages() if page.failed and id(page) not in self.failed_seen]
        if len(failed) == 1:
            self.fail_address = failed[0].address
        elif failed:
            self.fail_address = None
        self.failed_seen.update(id(page) for page in failed)
        counters = self.final_counters()
        counters["RECORDS_OUT"] = sum(1 for record in self.records if self.released(record)) & MASK32
        counters.pop("PROGRAM_FAIL_ADDR", None)
        if self.fail_address is not None:
            counters["PROGRAM_FAIL_ADDR"] = self.fail_address
        self.settles.append((self.core_resets, counters))

    def run(self, text):
        for line_number, command in parse_stimulus(text):
            try:
                self.execute(command)
            except CaseError as error:
                raise CaseError("line %d: %s" % (line_number, error)) from None
        return self

    # RESULTS

    def pages(self):
        return [page for stream in self.streams for page in stream.bound]

    def expected_records(self):
        return [record for record in self.records if record.expected()]

    def final_counters(self):
        pages = self.pages()
        failed = [page for page in pages if page.failed]
        counters = dict(self.counters)
        counters["PAGES_SENT"] = len(pages) & MASK32
        counters["RECORDS_OUT"] = len(self.expected_records()) & MASK32
        counters["PROGRAM_FAILS"] = (len(failed) - self.fails_cleared) & MASK32
        # A grant offered right after a core reset is stray, and how many there are is up to the testbench.
        if self.core_resets:
            del counters["STRAY_EVENTS"]
        if len(failed) == 1:
            counters["PROGRAM_FAIL_ADDR"] = failed[0].address
        return counters

    def expect_lines(self):
        lines = []
        for page in self.pages():
            line = "page %08x %x %d %08x %d" % (page.address, page.stream, page.fill, page.footer,
                                                page.successor is not None)
            if page.head is not None:
                line += " %08x" % page.head.address
            lines.append(line)
        for record in self.expected_records():
            holders = " ".join("%08x" % page.address for page in record.pages)
            lines.append("record %08x %08x %s" % (record.lba, record.address, holders))
        for name, value in self.final_counters().items():
            lines.append("count %s %x" % (name, value))
        for index, (epoch, counters) in enumerate(self.settles, 1):
            if epoch == self.core_resets:
                for name, value in counters.items():
                    lines.append("settle %d %s %x" % (index, name, value))
        for index, (epoch, closed) in enumerate(self.flushes, 1):
            if epoch == self.core_resets:
                for address in closed:
                    lines.append("flushed %d %08x" % (index, address))
        lines.append("end")
        return lines


def expect_text(stimulus, streams=4, source="model/gcr_model.py"):
    model = GcrModel(streams).run(stimulus)
    header = "# generated by %s, do not edit" % source
    return "\n".join([header] + model.expect_lines()) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Expected results of a Trailhead-GCR stimulus file.")
    parser.add_argument("stimulus")
    parser.add_argument("--streams", type=int, default=4)
    parser.add_argument("-o", "--output")
    arguments = parser.parse_args()

    with open(arguments.stimulus) as handle:
        text = expect_text(handle.read(), arguments.streams)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except CaseError as error:
        sys.exit("gcr_model: %s" % error)
