import os
import pathlib
import shutil
import subprocess
import sys
import zlib

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))
import gcr_model as gm  # noqa: E402

CASES = pathlib.Path(os.environ.get("GCR_CASES", REPOSITORY / "tests" / "cases"))
SEQ_NOW = 0x00100000
OPEN_0 = 0x00000100          # block 0x100 from die 0
NEXT_0 = 0x00050101          # block 0x101 from die 5
PAD = gm.PAD_WORD


def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def model(*lines, streams=4, pages_per_block=0x7F, queued=True):
    setup = ["reg 018 %x" % pages_per_block, "reg 014 %x" % SEQ_NOW,
             "reg 040 40", "reg 044 400", "reg 048 4000", "reg 080 %x" % OPEN_0]
    if queued:
        setup.append("reg 084 %x" % NEXT_0)
    return gm.GcrModel(streams).run("\n".join(setup + list(lines) + ["end"]) + "\n")


def units(count, kind="good", first=0):
    return ["unit %08x %08x %08x %s" % (first + index, SEQ_NOW, 0x1000 + first + index, kind)
            for index in range(count)]


def words_of(index):
    return gm.unit_words(index, SEQ_NOW, 0x1000 + index)


def records(result):
    return [(record.lba, record.address, [page.address for page in record.pages])
            for record in result.expected_records()]


# CRC AND UNIT WORDS

def test_crc_known_values():
    assert gm.crc32_words([]) == 0
    assert zlib.crc32(b"123456789") == 0xCBF43926
    assert gm.crc32_words([0]) == 0x6522DF69
    assert gm.crc32_words([0x3837363534333231]) == bitwise_crc32(b"12345678")


def test_unit_crc_reads_its_own_field_as_zero():
    words = gm.unit_words(0x12345678, 0x9ABCDEF0, 0x0BADF00D)
    data = b"".join(word.to_bytes(8, "little") for word in [words[0], 0x9ABCDEF0] + words[2:])
    assert words[1] >> 32 == bitwise_crc32(data)
    assert gm.unit_crc(words) == words[1] >> 32


def test_unit_words():
    words = gm.unit_words(0x00000001, 0x00000002, 0)
    assert len(words) == 66
    assert words[0] == 0xA5A5A5A5_00000001
    assert words[1] & gm.MASK32 == 0x00000002
    assert words[2] == 0x0BD794EE_02000326
    assert words[65] == 0x00DE6837_41006653
    assert gm.unit_words(0x00000001, 0x00000002, 1)[2] == 0xAA0F0E9F_02000327


def test_unit_kinds():
    good = gm.unit_beats(1, 2, 3, "good")
    assert [last for _, last in good] == [False] * 65 + [True]
    bad = gm.unit_beats(1, 2, 3, "crc")
    assert bad[1][0] == good[1][0] ^ (1 << 32)
    short = gm.unit_beats(1, 2, 3, "short:5")
    assert [last for _, last in short] == [False] * 4 + [True]
    nolast = gm.unit_beats(1, 2, 3, "nolast")
    assert len(nolast) == 68 and nolast[-2:] == [(0, False), (0, True)]
    with pytest.raises(gm.CaseError):
        gm.unit_beats(1, 2, 3, "short:66")


# CLASSES AND ERRORS

def test_class_by_unsigned_age():
    result = model()
    assert result.classify(SEQ_NOW) == 0
    assert result.classify(SEQ_NOW - 0x3F) == 0
    assert result.classify(SEQ_NOW - 0x40) == 1
    assert result.classify(SEQ_NOW - 0x3FFF) == 2
    assert result.classify(SEQ_NOW + 1) == 3
    assert gm.GcrModel(3).classify(5) == 2
    assert gm.GcrModel(5).write(0x04C, 1) and not gm.GcrModel(4).write(0x04C, 1)


def test_discarded_units_leave_nothing():
    result = model(*units(1, "crc"), *units(1, "short:1", 1), *units(1, "short:65", 2),
                   *units(1, "nolast", 3), "flush")
    counters = result.final_counters()
    assert (counters["CRC_ERRORS"], counters["FRAME_ERRORS"], counters["UNITS_IN"]) == (1, 3, 0)
    assert result.pages() == [] and records(result) == []


# PACKING

def test_split_unit():
    result = model(*units(8), "flush")
    first, second = result.pages()
    assert (first.address, first.fill, first.split) == (0x01000000, 512, True)
    assert (second.address, second.fill, second.offset) == (0x11000000, 16, 16)
    assert first.words[462] == words_of(7)[0] and first.words[511] == words_of(7)[49]
    assert second.words[0] == words_of(7)[50] and second.words[15] == words_of(7)[65]
    assert records(result)[7:] == [(7, 0x010001CE, [0x01000000, 0x11000000])]


def test_crc_fail_on_crossing_unit_rewinds():
    result = model(*units(7), *units(1, "crc", 7), *units(1, "good", 8), "flush")
    first, second = result.pages()
    assert first.words[462] == words_of(8)[0]
    assert second.offset == 16 and second.address == 0x11000000
    assert [record[0] for record in records(result)] == list(range(7)) + [8]
    assert result.final_counters()["CRC_ERRORS"] == 1


def test_flush_pad_and_footer():
    result = model(*units(1), "flush")
    (page,) = result.pages()
    assert page.fill == 66
    assert page.words[66:] == [PAD] * 446
    data = b"".join(word.to_bytes(8, "little") for word in words_of(0)) + b"\xff" * (446 * 8)
    assert page.footer == bitwise_crc32(data)
    assert result.expect_lines()[0] == "page 01000000 0 66 %08x 0" % page.footer


def test_superblock_end_padding():
    # Unit 116 crosses into page 15 with 42 words, seven more bring it to 504.
    result = model(*units(125), "flush", pages_per_block=0)
    pages = result.pages()
    last, after = pages[15], pages[16]
    assert (last.address, last.fill, last.reason, last.offset) == (0xF1000000, 504, "superblock", 42)
    assert last.words[504:] == [PAD] * 8
    assert (after.address, after.offset, after.fill) == (0x51010000, 0, 66)
    assert records(result)[-1] == (124, 0x51010000, [0x51010000])


def test_superblock_waits_for_next_block():
    waiting = model(*units(125), "flush", pages_per_block=0, queued=False)
    assert len(waiting.pages()) == 16 and len(waiting.streams[0].waiting) == 1
    assert records(waiting)[-1][0] == 123
    released = model(*units(125), "flush", "reg 084 %x" % NEXT_0, pages_per_block=0, queued=False)
    assert released.pages()[16].address == 0x51010000


def test_open_block_puts_waiting_pages_first():
    # Page 16 waits for a block, so OPEN_BLOCK binds it to position 0 and the
    # page being filled takes position 1.
    result = model(*units(125), "flush", "reg 080 30102", "reg 084 50103", *units(130, first=125), "flush",
                   pages_per_block=0, queued=False)
    pages = result.pages()
    assert (pages[16].address, pages[16].reason) == (0x31020000, "flush")
    assert (pages[31].address, pages[31].reason, pages[31].split) == (0x21020000, "superblock", False)
    assert (pages[32].address, pages[32].offset) == (0x51030000, 0)


def test_failed_head_page_of_split_unit():
    result = model("fail 01000000", *units(9), "flush")
    assert records(result) == [(8, 0x11000010, [0x11000000])]
    assert result.final_counters()["PROGRAM_FAILS"] == 1
    assert result.final_counters()["PROGRAM_FAIL_ADDR"] == 0x01000000


def test_failed_tail_page_of_split_unit():
    result = model("fail 11000000", *units(9), "flush")
    assert [record[0] for record in records(result)] == list(range(7))
    assert result.final_counters()["PAGES_SENT"] == 2


def test_open_page_holds_no_records():
    result = model(*units(8))
    assert [page.fill for page in result.pages()] == [512]
    assert [record[0] for record in records(result)] == list(range(7))


def test_core_reset_drops_everything():
    result = model(*units(8), "reset core 4", *units(1, "good", 20), "reg 09c 160", "flush")
    assert [page.stream for page in result.pages()] == [3]
    assert "STRAY_EVENTS" not in result.final_counters()


def test_stimulus_without_end_fails():
    with pytest.raises(gm.CaseError):
        gm.parse_stimulus("unit 1 2 3 good\n")


# COMMITTED CASES

def test_cases_are_current():
    result = subprocess.run([sys.executable, str(REPOSITORY / "model" / "cases.py"), "--check",
                             "--cases", str(CASES)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def test_check_finds_a_changed_file(tmp_path):
    shutil.copytree(REPOSITORY / "tests" / "cases", tmp_path / "cases")
    target = tmp_path / "cases" / "errors.expect"
    target.write_text(target.read_text().replace("count UNITS_IN", "count UNITS_IN 1", 1))
    result = subprocess.run([sys.executable, str(REPOSITORY / "model" / "cases.py"), "--check",
                             "--cases", str(tmp_path / "cases")], capture_output=True, text=True)
    assert result.returncode != 0 and "differs errors.expect" in result.stdout


# SETTLE POINTS AND RESETS

def test_settle_holds_records_of_a_page_waiting_for_its_tail():
    result = model(*units(8), "settle", "flush", "settle")
    first, second = result.settles
    assert first[1]["RECORDS_OUT"] == 0 and first[1]["PAGES_SENT"] == 1
    assert second[1]["RECORDS_OUT"] == 8 and second[1]["PAGES_SENT"] == 2
    lines = result.expect_lines()
    assert lines[0].startswith("page 01000000 0 512 ") and lines[0].endswith(" 1")
    assert lines[1].endswith(" 0 01000000")
    assert "settle 1 RECORDS_OUT 0" in lines and "settle 2 RECORDS_OUT 8" in lines


def test_settle_gives_the_address_of_a_single_new_failure():
    result = model("fail 11000000", *units(8), "settle", "flush", "settle")
    first, second = result.settles
    assert first[1]["PROGRAM_FAIL_ADDR"] == 0
    assert second[1]["PROGRAM_FAIL_ADDR"] == 0x11000000
    assert second[1]["RECORDS_OUT"] == 7


def test_reset_both_drops_the_pending_write():
    result = model(*units(2), "reset both 20 094 90142", "reg 014 %x" % SEQ_NOW, "reg 09c 160",
                   *units(1, "good", 9), "flush")
    assert result.core_resets == 1
    assert result.streams[2].current is None and result.streams[2].queued is None
    assert [page.stream for page in result.pages()] == [3]
    with pytest.raises(gm.CaseError):
        gm.parse_stimulus("reset both 20 095 1\nend\n")


def test_bench_only_commands_leave_the_model_alone():
    plain = model(*units(3), *units(1, "good", 3), "flush")
    marked = model("channel hold 2 100", "scan_build", *units(3), "scan 400", "flush_behind 5", *units(1, "good", 3),
                   "taken 400")
    assert marked.expect_lines() == plain.expect_lines()


def test_flush_lists_the_pages_it_binds():
    older = "unit 00000077 %08x 00002077 good" % (SEQ_NOW - 0x40)
    result = model(*units(2), "flush", "flush", *units(1, "good", 2), older, "flush")
    flushed = [line for line in result.expect_lines() if line.startswith("flushed")]
    assert flushed == ["flushed 1 01000000", "flushed 3 11000000"]
    assert result.events[-1][0] == "waiting" and result.events[-1][1] == 1


def test_clear_errors_keeps_the_traffic_counters():
    crc = "unit 00000088 %08x 00002088 crc" % SEQ_NOW
    cleared = model(*units(2), crc, "reg 004 00000002", *units(1, "good", 2), crc, "flush")
    plain = model(*units(2), crc, *units(1, "good", 2), crc, "flush")
    counts = {line.split()[1]: line.split()[2] for line in cleared.expect_lines() if line.startswith("count")}
    plain_counts = {line.split()[1]: line.split()[2] for line in plain.expect_lines() if line.startswith("count")}
    assert counts["CRC_ERRORS"] == "1" and plain_counts["CRC_ERRORS"] == "2"
    for name in ("UNITS_IN", "PAGES_SENT", "RECORDS_OUT"):
        assert counts[name] == plain_counts[name]
