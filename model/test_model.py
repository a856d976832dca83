# Reference model self-test

import sys

import generate_cases
import packets
import tailorbird_model as model

CANDIDATES = 4


def uniform_line(level):
    return [generate_cases.rgb(level, level, level)] * model.WINDOW_WORDS


def fixed_reader(candidates):
    return lambda colour, address: candidates


def registers_with(side=0, threshold=0x10, weights=0x457):
    registers = model.Registers()
    registers.write(model.REGISTER_SIDE, side)
    registers.write(model.REGISTER_THRESHOLD, threshold)
    registers.write(model.REGISTER_WEIGHTS, weights)
    return registers


def expect_raise(error, action):
    try:
        action()
    except error:
        return
    raise AssertionError(f"expected {error.__name__}")


# CRC and word coding

def test_crc_known_values():
    text_bits = []
    for byte in b"123456789":
        text_bits.extend((byte >> index) & 1 for index in range(7, -1, -1))
    assert packets.crc16(text_bits) == 0x29B1
    assert packets.crc16([(0x41 >> index) & 1 for index in range(7, -1, -1)]) == 0xB915
    assert packets.crc16([]) == 0xFFFF


def test_word_coding():
    for payload in range(128):
        byte = packets.encode_byte(payload)
        assert 64 <= byte <= 191 and packets.byte_valid(byte)
    for payload in (0, 1, 0x1FFFFF, 0x155555, 0x0AAAAA, 0x104081):
        word = packets.encode_word(payload)
        assert packets.word_valid(word) and packets.decode_word(word) == payload
    assert packets.encode_word(0) == packets.IDLE_WORD
    for word in (0x101010, 0xFF8080, 0x800080, 0x80C080):
        assert not packets.word_valid(word)


def test_packet_lengths():
    for candidates, data, total in ((3, 5, 7), (4, 7, 9), (5, 8, 10), (6, 10, 12)):
        assert packets.data_words(candidates) == data
        assert packets.packet_words(candidates) == total


def test_packet_round_trip():
    for candidates in range(3, 7):
        entry = generate_cases.entry_bits(2, 1, 77, candidates)
        window = packets.lattice_packet(2, 1, 77, entry, candidates)
        window += packets.register_packet(model.REGISTER_WEIGHTS, 0x9C3, candidates)
        window += [packets.IDLE_WORD] * (model.WINDOW_WORDS - len(window))
        results = packets.parse_window(window, candidates)
        assert [result.action for result in results] == [
            ("lattice", 2, 0x100 | 77, entry), ("register", model.REGISTER_WEIGHTS, 0x9C3)]


# Packet drop rules

def test_packet_drops():
    length = packets.packet_words(CANDIDATES)
    entry = generate_cases.entry_bits(0, 0, 100, CANDIDATES)
    good = packets.lattice_packet(0, 0, 100, entry, CANDIDATES)
    cases = {
        "CRC mismatch": generate_cases.corrupt_crc(good),
        "invalid byte": generate_cases.corrupt_byte(good, 3),
        "reserved kind": generate_cases.header_packet(packets.KIND_RESERVED, 0, 0, 100, 0, entry, CANDIDATES),
        "invalid colour": generate_cases.header_packet(packets.KIND_LATTICE, 3, 0, 100, 0, entry, CANDIDATES),
    }
    for reason, words in cases.items():
        window = words + [packets.IDLE_WORD] * (model.WINDOW_WORDS - length)
        (result,) = packets.parse_window(window, CANDIDATES)
        assert not result.written and result.reason == reason, (reason, result.reason)

    # Close a packet on the last word, and drop one left open
    window = [0x101010] * (model.WINDOW_WORDS - length) + good
    (result,) = packets.parse_window(window, CANDIDATES)
    assert result.written and result.end == model.WINDOW_WORDS - 1
    window = [0x101010] * (model.WINDOW_WORDS - length + 1) + good[:-1]
    (result,) = packets.parse_window(window, CANDIDATES)
    assert not result.written and result.reason == "open at the end of the window"

    # Skip idle, invalid and zero-kind words between packets
    window = [packets.IDLE_WORD, 0x101010, packets.encode_word(0x7FFFF)] + good + good
    window += [packets.IDLE_WORD] * (model.WINDOW_WORDS - len(window))
    results = packets.parse_window(window, CANDIDATES)
    assert [result.start for result in results] == [3, 3 + length]
    assert all(result.written for result in results)


# Timing codes

def test_timing_codes():
    expected = {(0, 0, 0): 0x80, (0, 0, 1): 0x9D, (0, 1, 0): 0xAB, (0, 1, 1): 0xB6,
                (1, 0, 0): 0xC7, (1, 0, 1): 0xDA, (1, 1, 0): 0xEC, (1, 1, 1): 0xF1}
    for (field, vertical, horizontal), byte in expected.items():
        assert model.status_byte(field, vertical, horizontal) == byte
        assert model.decode_status(byte * 0x010101) == (field, vertical, horizontal)
    assert model.decode_status(0xAAAAAA) is None
    assert model.decode_status(0xABAB80) is None
    assert model.decode_status(0x2B2B2B) is None


# Arithmetic corners

def test_saturation_corners():
    assert [model.sat10(value) for value in (511, 512, -512, -513, 0)] == [511, 511, -512, -512, 0]
    registers = registers_with(weights=0x0FF)
    for offset, error_up, downs in ((127, 511, [479, 511, 511]), (-128, -512, [-480, -512, -512])):
        statistics = model.new_statistics()
        candidate = [(1, 2, offset, 0)] * CANDIDATES
        above = [[error_up] * model.WINDOW_WORDS] * 3
        _, below = model.process_line(uniform_line(50), registers, fixed_reader(candidate), above, statistics)
        assert below[0][:3] == downs, below[0][:3]
        assert statistics["saturated_a"] > 0 and statistics["saturated_right"] > 0


def test_rounding_toward_minus_infinity():
    registers = registers_with(weights=0x010)
    for offset, down in ((-9, -1), (-8, 0), (7, 0), (8, 1), (-24, -1), (-25, -2)):
        candidate = [(1, 2, offset, 0)] * CANDIDATES
        _, below = model.process_line(uniform_line(50), registers, fixed_reader(candidate))
        assert below[1][0] == down, (offset, below[1][0])


def test_tie_breaking():
    candidate = [(10, 20, 5, 4), (30, 40, -5, 4), (50, 60, 5, 4), (70, 80, -9, 0)]
    registers = registers_with(weights=0x400)
    codes, _ = model.process_line(uniform_line(50), registers, fixed_reader(candidate))
    assert codes[0] == [10, 20, 10, 20, 10, 20]


def test_line_end_replication():
    pixels = uniform_line(100)
    pixels[0] = generate_cases.rgb(100, 50, 100)
    pixels[991] = generate_cases.rgb(100, 100, 180)
    classes = model.context_classes(pixels, 49)
    assert classes[:4] == [1, 1, 1, 0]
    assert classes[-4:] == [0, 1, 1, 1]
    assert model.context_classes(pixels, 50)[:4] == [0, 0, 0, 0]
    assert model.context_classes(pixels, 80)[-3:] == [0, 0, 0]


def test_side_window():
    codes = [[column >> 8, column & 0xFF, 0, 0, 0, 0] for column in range(model.WINDOW_WORDS)]
    left = model.output_words(codes, 0)
    right = model.output_words(codes, 1)
    assert len(left) == len(right) == model.OUTPUT_COLUMNS
    assert left[0] >> 32 == 0 and left[-1] >> 32 == 959
    assert right[0] >> 32 == 32 and right[-1] >> 32 == 991


# Line flow through the model

def small_run(side_later=1):
    builder = generate_cases.start_stimulus()
    builder.line(0, generate_cases.small_picture(0, 0))
    registers = ((model.REGISTER_SIDE, 0), (model.REGISTER_THRESHOLD, 0x18))
    builder.line(1, generate_cases.small_config(CANDIDATES, registers, 0))
    for row in range(2):
        builder.line(0, generate_cases.small_picture(row, 1))
    config = generate_cases.pack_windows(
        generate_cases.register_packets(((model.REGISTER_SIDE, side_later),), CANDIDATES))[0]
    builder.line(1, config)
    builder.line(0, generate_cases.small_picture(0, 2))
    builder.line(1)
    builder.line(1)
    return builder


def test_line_flow():
    builder = small_run()
    result = model.TailorbirdModel(CANDIDATES).run(builder.words)
    assert [video.status for video in result.video_lines] == [0, 1, 1, 1]
    assert [video.side for video in result.video_lines] == [0, 0, 0, 1]
    assert [video.first for video in result.video_lines] == [False, True, False, True]

    # Recompute the first two lines with and without the error from above
    lattice = model.Lattice(CANDIDATES)
    for colour in range(3):
        for level in generate_cases.SMALL_LEVELS:
            for lattice_class in (0, 1):
                lattice.write(colour, (lattice_class << 8) | level,
                              generate_cases.entry_bits(colour, lattice_class, level, CANDIDATES))
    registers = registers_with(threshold=0x18)
    first = result.video_lines[1]
    codes, below = model.process_line(first.line.window, registers, lattice.reader(True, "test"))
    assert model.output_words(codes, 0) == first.words
    second = result.video_lines[2]
    codes, _ = model.process_line(second.line.window, registers, lattice.reader(True, "test"), below)
    assert model.output_words(codes, 0) == second.words
    codes, _ = model.process_line(second.line.window, registers, lattice.reader(True, "test"))
    assert model.output_words(codes, 0) != second.words


def restart_run(cut_row):
    builder = generate_cases.start_stimulus()
    builder.line(0, generate_cases.small_picture(0, 0))
    registers = ((model.REGISTER_SIDE, 0), (model.REGISTER_THRESHOLD, 0x18))
    builder.line(1, generate_cases.small_config(CANDIDATES, registers, 0))
    for row in range(2):
        builder.line(0, generate_cases.small_picture(row, 1))
    config = generate_cases.pack_windows(
        generate_cases.register_packets(((model.REGISTER_SIDE, 1),), CANDIDATES))[0]
    builder.line(1, config)
    for row in range(3):
        if row == cut_row:
            builder.cut_line(0, generate_cases.small_picture(row, 3)[:300])
            builder.restart(0, generate_cases.small_picture(row, 2))
        else:
            builder.line(0, generate_cases.small_picture(row, 2))
    builder.line(1)
    builder.line(1)
    return builder


def small_lattice():
    lattice = model.Lattice(CANDIDATES)
    for colour in range(3):
        for level in generate_cases.SMALL_LEVELS:
            for lattice_class in (0, 1):
                lattice.write(colour, (lattice_class << 8) | level,
                              generate_cases.entry_bits(colour, lattice_class, level, CANDIDATES))
    return lattice.reader(True, "test")


def test_sav_restart():
    builder = restart_run(0)
    result = model.TailorbirdModel(CANDIDATES).run(builder.words)
    assert [line.cut for line in result.lines].count(True) == 1
    assert [video.status for video in result.video_lines] == [0, 1, 1, 0, 1, 1, 1]
    assert [video.first for video in result.video_lines] == [False, True, False, False, True, False, False]
    assert [video.side for video in result.video_lines][4:] == [1, 1, 1]
    cut = result.video_lines[3]
    assert cut.line.cut and len(cut.line.window) == 300 and cut.note == "cut by a SAV"

    # Recompute the line after the restart without the error from above
    registers = registers_with(side=1, threshold=0x18)
    restarted = result.video_lines[4]
    codes, below = model.process_line(restarted.line.window, registers, small_lattice())
    assert model.output_words(codes, 1) == restarted.words
    codes, _ = model.process_line(result.video_lines[5].line.window, registers, small_lattice(), below)
    assert model.output_words(codes, 1) == result.video_lines[5].words

    # Cut a later line, which passes no frame start on
    builder = restart_run(1)
    result = model.TailorbirdModel(CANDIDATES).run(builder.words)
    assert [video.status for video in result.video_lines] == [0, 1, 1, 1, 0, 1, 1]
    assert [video.first for video in result.video_lines] == [False, True, False, True, False, False, False]
    first = result.video_lines[3]
    _, below = model.process_line(first.line.window, registers, small_lattice())
    codes, _ = model.process_line(result.video_lines[5].line.window, registers, small_lattice(), below)
    assert model.output_words(codes, 1) == result.video_lines[5].words


def test_restart_refusals():
    line = restart_run(None).marks[5]
    sav = model.timing_code(0, 0)
    eav = model.timing_code(0, 1)
    refused = {
        "reserved word before the SAV": (line.sav + 100, [0xFF8080]),
        "EAV inside the window": (line.sav + 200, eav),
        "SAV on the last window word": (line.sav + 989, sav),
        "preamble with a bad status word": (line.sav + 200, sav[:3] + [0xAAAAAA]),
    }
    assert not any(line.cut for line in model.decode_lines(restart_run(None).words))
    for label, (period, words) in refused.items():
        builder = restart_run(None)
        builder.set_words(period, words)
        try:
            model.decode_lines(builder.words)
        except model.StimulusError as error:
            assert f"SAV at {line.sav} holds a reserved value" in str(error), (label, str(error))
            continue
        raise AssertionError(f"{label} is accepted")


def test_reset_outcomes():
    builder = small_run()
    builder.reset_pulse(builder.marks[2].window_end - 300, 5)
    result = model.TailorbirdModel(CANDIDATES).run(builder.words)
    assert [video.status for video in result.video_lines] == [0, 0, 0, 1]
    assert result.video_lines[3].side == 1

    # Send either way a line whose output meets a reset
    builder = small_run()
    builder.reset_pulse(builder.marks[3].window_end + 1000, 5)
    result = model.TailorbirdModel(CANDIDATES).run(builder.words)
    assert [video.status for video in result.video_lines] == [0, 1, 2, 0]

    # Leave the next frame unsent after a reset in the last video line of a frame
    builder = small_run()
    builder.reset_pulse(builder.marks[2].window_end + 1000, 5)
    result = model.TailorbirdModel(CANDIDATES).run(builder.words)
    assert [video.status for video in result.video_lines] == [0, 2, 0, 0]
    assert result.lines[result.epochs[-1].accept_line].sav == builder.marks[6].sav


def test_placement_checks():
    builder = small_run()
    builder.reset_pulse(builder.marks[5].sav - 20, 0)
    expect_raise(model.StimulusError, lambda: model.TailorbirdModel(CANDIDATES).run(builder.words))

    # Refuse a pixel-side release close to the SAV of a video line
    builder = small_run()
    builder.reset_hold(builder.marks[3].sav - 100, 1)
    builder.stop_pixel(builder.marks[3].sav - 100, 95)
    builder.stop_core(builder.marks[3].sav - 100, 600)
    expect_raise(model.StimulusError, lambda: model.TailorbirdModel(CANDIDATES).run(builder.words))

    # Refuse a compared line that reads an entry never loaded
    builder = small_run()
    builder.set_window(builder.marks[1], [packets.IDLE_WORD] * model.WINDOW_WORDS)
    expect_raise(model.UnloadedEntryError, lambda: model.TailorbirdModel(CANDIDATES).run(builder.words))


def main():
    failures = 0
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}", flush=True)
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__} {error}", flush=True)
    print(f"{len(tests) - failures} of {len(tests)} model tests passed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
