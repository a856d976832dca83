# Tailorbird-VAC reference model

import math

import packets

WINDOW_WORDS = 992
OUTPUT_COLUMNS = 960
SIDE_OFFSET = 32
MINIMUM_LINE_PERIOD = 1100
DEFAULT_CANDIDATES = 4

PIXEL_PERIOD_NS = 13.468
CORE_PERIOD_NS = 9.43
RESET_PULSE_NS = 30.0

# Stimulus word bits
PIXEL_DATA_MASK = 0xFFFFFF
RESET_HOLD_BIT = 24
CORE_STOP_BIT = 25
PIXEL_STOP_BIT = 26
RESET_PULSE_BIT = 27
PULSE_OFFSET_SHIFT = 28

# Line status in the line list
STATUS_NOT_SENT = 0
STATUS_SENT = 1
STATUS_EITHER = 2

# Registers
REGISTER_SIDE = 0x00
REGISTER_THRESHOLD = 0x01
REGISTER_WEIGHTS = 0x02
REGISTER_RESET = {REGISTER_SIDE: 0, REGISTER_THRESHOLD: 0x10, REGISTER_WEIGHTS: 0x457}
REGISTER_MASK = {REGISTER_SIDE: 0x1, REGISTER_THRESHOLD: 0xFF, REGISTER_WEIGHTS: 0xFFF}

# Placement margins in pixel clocks
READY_SAV_MARGIN = 100
RELEASE_SAV_MARGIN = 16
READY_SLACK = 2
VIDEO_SENT_AFTER = 1750
VIDEO_LOST_BEFORE = 600
BLANKING_APPLIED_AFTER = 800
BLANKING_LOST_BEFORE = 2


class StimulusError(Exception):
    pass


class UnloadedEntryError(Exception):
    pass


# Arithmetic

def sat10(value):
    return max(-512, min(511, value))


def signed8(value):
    return value - 256 if value & 0x80 else value


# Timing reference codes

def status_byte(field, vertical, horizontal):
    return 0x80 | (field << 6) | (vertical << 5) | (horizontal << 4) \
        | ((vertical ^ horizontal) << 3) | ((field ^ horizontal) << 2) \
        | ((field ^ vertical) << 1) | (field ^ vertical ^ horizontal)


def timing_code(vertical, horizontal, field=0):
    byte = status_byte(field, vertical, horizontal)
    return [0xFFFFFF, 0x000000, 0x000000, (byte << 16) | (byte << 8) | byte]


def decode_status(word):
    byte = word & 0xFF
    if ((word >> 16) & 0xFF) != byte or ((word >> 8) & 0xFF) != byte:
        return None
    if not byte & 0x80:
        return None
    field = (byte >> 6) & 1
    vertical = (byte >> 5) & 1
    horizontal = (byte >> 4) & 1
    if byte != status_byte(field, vertical, horizontal):
        return None
    return field, vertical, horizontal


# Lattice entries

def pack_entry(candidates):
    entry = 0
    for index, (high, low, offset, offaxis) in enumerate(candidates):
        word = ((high & 0xFF) << 24) | ((low & 0xFF) << 16) | ((offset & 0xFF) << 8) | (offaxis & 0xFF)
        entry |= word << (32 * index)
    return entry


def unpack_entry(entry, count):
    candidates = []
    for index in range(count):
        word = (entry >> (32 * index)) & 0xFFFFFFFF
        candidates.append(((word >> 24) & 0xFF, (word >> 16) & 0xFF, signed8((word >> 8) & 0xFF), word & 0xFF))
    return candidates


class Lattice:
    def __init__(self, candidates):
        self.candidates = candidates
        self.entries = {}
        self.unpacked = {}
        self.poisoned = set()
        self.empty = unpack_entry(0, candidates)

    def write(self, colour, address, entry):
        self.entries[(colour, address)] = entry
        self.unpacked[(colour, address)] = unpack_entry(entry, self.candidates)
        self.poisoned.discard((colour, address))

    def poison(self, colour, address):
        self.poisoned.add((colour, address))

    def known(self, colour, address):
        return (colour, address) in self.entries and (colour, address) not in self.poisoned

    def reader(self, strict, context):
        def read(colour, address):
            if self.known(colour, address):
                return self.unpacked[(colour, address)]
            if strict:
                state = "uncertain after a reset" if (colour, address) in self.poisoned else "never loaded"
                raise UnloadedEntryError(f"{context}: colour {colour} class {address >> 8} "
                                         f"level {address & 0xFF} is {state}")
            return self.empty
        return read


# Registers

class Registers:
    def __init__(self):
        self.values = dict(REGISTER_RESET)

    def write(self, address, value):
        if address in REGISTER_MASK:
            self.values[address] = value & REGISTER_MASK[address]

    def copy(self):
        other = Registers()
        other.values = dict(self.values)
        return other

    @property
    def side(self):
        return self.values[REGISTER_SIDE]

    @property
    def threshold(self):
        return self.values[REGISTER_THRESHOLD]

    @property
    def weight_right(self):
        return self.values[REGISTER_WEIGHTS] & 0xF

    @property
    def weight_down(self):
        return (self.values[REGISTER_WEIGHTS] >> 4) & 0xF

    @property
    def weight_offaxis(self):
        return (self.values[REGISTER_WEIGHTS] >> 8) & 0xF


# Context class

def context_classes(pixels, threshold):
    last = len(pixels) - 1
    components = [[(pixel >> shift) & 0xFF for pixel in pixels] for shift in (16, 8, 0)]
    classes = []
    for column in range(len(pixels)):
        activity = 0
        for values in components:
            centre = values[column]
            for step in (-2, -1, 1, 2):
                neighbour = values[min(last, max(0, column + step))]
                activity = max(activity, abs(centre - neighbour))
        classes.append(1 if activity > threshold else 0)
    return classes


# Scorer and diffusion loop

def new_statistics():
    return {"columns": 0, "edge_columns": 0, "saturated_a": 0, "saturated_right": 0,
            "saturated_down": 0, "ties": 0, "chosen": {}}


def process_line(pixels, registers, read_entry, error_above=None, statistics=None):
    classes = context_classes(pixels, registers.threshold)
    weight_right = registers.weight_right
    weight_down = registers.weight_down
    weight_offaxis = registers.weight_offaxis
    codes = [[0] * 6 for _ in pixels]
    error_below = []

    for colour, shift in enumerate((16, 8, 0)):
        above = error_above[colour] if error_above is not None else None
        below = []
        error = 0
        for column, pixel in enumerate(pixels):
            address = (classes[column] << 8) | ((pixel >> shift) & 0xFF)
            error_up = above[column] if above is not None else 0

            # Cost every candidate and keep the first cheapest
            best_cost = None
            best_residual = 0
            best_index = 0
            tie = False
            for index, (high, low, offset, offaxis) in enumerate(read_entry(colour, address)):
                total = offset + error_up
                term_a = sat10(total)
                term_b = (offaxis * weight_offaxis) >> 2
                residual = term_a + error
                cost = abs(residual) + term_b
                if statistics is not None and term_a != total:
                    statistics["saturated_a"] += 1
                if best_cost is None or cost < best_cost:
                    best_cost = cost
                    best_residual = residual
                    best_index = index
                    best_pair = (high, low)
                    tie = False
                elif cost == best_cost:
                    tie = True

            # Split the residual right and down
            right = (best_residual * weight_right + 8) >> 4
            down = (best_residual * weight_down + 8) >> 4
            error = sat10(right)
            below.append(sat10(down))
            codes[column][2 * colour] = best_pair[0]
            codes[column][2 * colour + 1] = best_pair[1]

            if statistics is not None:
                statistics["saturated_right"] += right != error
                statistics["saturated_down"] += down != below[-1]
                statistics["ties"] += tie
                statistics["chosen"][best_index] = statistics["chosen"].get(best_index, 0) + 1
        error_below.append(below)

    if statistics is not None:
        statistics["columns"] += len(pixels)
        statistics["edge_columns"] += sum(classes)
    return codes, error_below


def output_words(codes, side):
    first = SIDE_OFFSET if side else 0
    words = []
    for column in range(first, first + OUTPUT_COLUMNS):
        value = 0
        for code in codes[column]:
            value = (value << 8) | code
        words.append(value)
    return words


# Stimulus clocks and resets

class ClockView:
    pixel_phases = (0.02, 0.25, 0.5, 0.75, 0.98)
    core_phases = (0.02, 0.25, 0.5, 0.75, 0.98)

    def __init__(self, stimulus):
        self.length = len(stimulus)
        self.core_stopped = [bool((word >> CORE_STOP_BIT) & 1) for word in stimulus]
        self.pixel_stopped = [bool((word >> PIXEL_STOP_BIT) & 1) for word in stimulus]
        self.core_ratio = CORE_PERIOD_NS / PIXEL_PERIOD_NS

    def pixel_edge_after(self, time, count, phase):
        period = max(0, math.floor(time))
        while period < self.length:
            edge = period + phase
            if edge > time and not self.pixel_stopped[period]:
                count -= 1
                if count == 0:
                    return edge
            period += 1
        return math.inf

    def core_edge_after(self, time, count, phase):
        step = max(0, math.floor(time / self.core_ratio - phase))
        while True:
            edge = (step + phase) * self.core_ratio
            period = math.floor(edge)
            if period >= self.length:
                return math.inf
            if edge > time and not self.core_stopped[period]:
                count -= 1
                if count == 0:
                    return edge
            step += 1


def reset_intervals(stimulus):
    pulse = RESET_PULSE_NS / PIXEL_PERIOD_NS
    raw = []
    for period, word in enumerate(stimulus):
        if (word >> RESET_HOLD_BIT) & 1:
            raw.append((period, period + 1.0))
        if (word >> RESET_PULSE_BIT) & 1:
            start = period + ((word >> PULSE_OFFSET_SHIFT) & 0xF) / 16.0
            raw.append((start, start + pulse))

    # Merge touching intervals
    merged = []
    for start, end in sorted(raw):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return [tuple(interval) for interval in merged]


class Epoch:
    def __init__(self, fall, rise, clocks):
        self.fall = fall
        self.rise = rise
        self.next_fall = math.inf
        self.accept_line = None
        self.closest_sav = None

        # Estimate release and ready over the unknown clock phases
        pixel_release = []
        pixel_work = []
        core_release = []
        ready = []
        for pixel_phase in clocks.pixel_phases:
            release = clocks.pixel_edge_after(rise, 2, pixel_phase)
            work = clocks.pixel_edge_after(release, 4, pixel_phase)
            pixel_release.append(release)
            pixel_work.append(work)
            for core_phase in clocks.core_phases:
                core_out = clocks.core_edge_after(rise, 2, core_phase)
                core_release.append(core_out)
                early = clocks.core_edge_after(core_out, 4, core_phase)
                late = clocks.core_edge_after(core_out, 5, core_phase)
                ready.append(max(work, clocks.pixel_edge_after(early, 2, pixel_phase)))
                ready.append(max(work, clocks.pixel_edge_after(late, 3, pixel_phase)))
        self.pixel_release = (min(pixel_release), max(pixel_release))
        self.core_release = (min(core_release), max(core_release))
        self.ready = (min(ready) - READY_SLACK, max(ready) + READY_SLACK)


# Line decoding

class Line:
    def __init__(self, index, sav, vertical, window, restart=None):
        self.index = index
        self.sav = sav
        self.vertical = vertical
        self.window = window
        self.cut = restart is not None
        self.window_end = sav + 1 + restart if self.cut else sav + WINDOW_WORDS


def find_restart(data, sav):
    for offset in range(3, WINDOW_WORDS - 1):
        period = sav + 1 + offset
        if data[period - 3] != 0xFFFFFF or data[period - 2] != 0 or data[period - 1] != 0:
            continue
        status = decode_status(data[period])
        if status is not None and status[2] == 0:
            return offset
    return None


def decode_lines(stimulus):
    data = [word & PIXEL_DATA_MASK for word in stimulus]
    lines = []
    index = 3
    while index < len(data):
        is_code = data[index - 3] == 0xFFFFFF and data[index - 2] == 0 and data[index - 1] == 0
        status = decode_status(data[index]) if is_code else None
        if status is None or status[2] == 1:
            index += 1
            continue

        # Take the window after the SAV
        if index + WINDOW_WORDS >= len(data):
            raise StimulusError(f"line with SAV at {index} runs past the end of the stimulus")
        window = data[index + 1:index + 1 + WINDOW_WORDS]

        # Cut the line at a SAV inside its window
        # A status word on the last window word arrives as the window ends, so it cuts nothing and
        # its reserved words are refused below.
        restart = find_restart(data, index)
        if restart is not None:
            window = window[:restart - 3]
        for offset, word in enumerate(window):
            for shift in (16, 8, 0):
                if ((word >> shift) & 0xFF) in (0x00, 0xFF):
                    raise StimulusError(f"window word {offset} of the line with SAV at {index} "
                                        f"holds a reserved value ({word:06x})")
        lines.append(Line(len(lines), index, status[1], window, restart))
        if restart is not None:
            index += 1 + restart
        else:
            index += WINDOW_WORDS + 4

    # Check the minimum line period between complete windows
    complete = [line for line in lines if not line.cut]
    for previous, line in zip(complete, complete[1:]):
        if line.sav - previous.sav < MINIMUM_LINE_PERIOD:
            raise StimulusError(f"line with SAV at {line.sav} follows the previous one after "
                                f"{line.sav - previous.sav} clocks")
    return lines


# Line acceptance

def check_clock_stops(epochs, clocks):
    for period in range(clocks.length):
        for stopped, name, release in ((clocks.core_stopped[period], "clk_core", "core_release"),
                                       (clocks.pixel_stopped[period], "clk_pix", "pixel_release")):
            if not stopped:
                continue
            inside = any(math.floor(epoch.fall) <= period < getattr(epoch, release)[0]
                         for epoch in epochs)
            if not inside:
                raise StimulusError(f"{name} is stopped at period {period} outside its domain reset")


def check_pixel_stops(lines, clocks):
    for line in lines:
        if line.vertical:
            continue
        for period in range(line.sav - 3, line.window_end + 1):
            if clocks.pixel_stopped[period]:
                raise StimulusError(f"clk_pix is stopped inside video line {line.sav}")


def find_acceptance(epoch, lines):
    ready_low, ready_high = epoch.ready
    release_low, release_high = epoch.pixel_release
    if ready_low >= epoch.next_fall:
        return None

    # Keep the ready moment away from every SAV
    for line in lines:
        distance = min(abs(line.sav - ready_low), abs(line.sav - ready_high))
        if epoch.closest_sav is None or distance < epoch.closest_sav:
            epoch.closest_sav = distance
        if ready_low - READY_SAV_MARGIN < line.sav < ready_high + READY_SAV_MARGIN:
            raise StimulusError(f"core ready ({ready_low:.1f}..{ready_high:.1f}) is within "
                                f"{READY_SAV_MARGIN} clocks of the SAV at {line.sav}")

    # Take the first blanking start after ready
    for previous, line in zip(lines, lines[1:]):
        if not (line.vertical == 1 and previous.vertical == 0):
            continue
        if line.sav >= epoch.next_fall:
            return None
        if line.sav <= ready_high:
            continue

        # Skip a blanking start whose video line began before pixel_rx left reset
        # pixel_rx takes the line before its first SAV as blanking, so that blanking is not a start.
        if release_low - RELEASE_SAV_MARGIN < previous.sav < release_high + RELEASE_SAV_MARGIN:
            raise StimulusError(f"pixel side leaves reset close to the SAV at {previous.sav}")
        if previous.sav < release_low:
            continue
        return line.index
    return None


# Reference model

class VideoLine:
    def __init__(self, line, number):
        self.line = line
        self.number = number
        self.status = STATUS_NOT_SENT
        self.side = 0
        self.words = []
        self.accepted = False
        self.first = False
        self.epoch = 0
        self.note = "not accepted"


class Result:
    def __init__(self):
        self.lines = []
        self.video_lines = []
        self.epochs = []
        self.packets = []
        self.statistics = new_statistics()

    def sent_lines(self):
        return [video for video in self.video_lines if video.status == STATUS_SENT]

    def line_words(self):
        return [video.status | (video.side << 2) for video in self.video_lines]

    def expected_words(self):
        words = []
        for video in self.video_lines:
            words.extend(video.words)
        return words


class TailorbirdModel:
    def __init__(self, candidates=DEFAULT_CANDIDATES):
        if not 3 <= candidates <= 6:
            raise ValueError("CANDIDATES must be 3..6")
        self.candidates = candidates
        self.lattice = Lattice(candidates)

    def analyse(self, stimulus):
        if not stimulus or not (stimulus[0] >> RESET_HOLD_BIT) & 1:
            raise StimulusError("the stimulus must begin with rst_n held low")
        clocks = ClockView(stimulus)
        lines = decode_lines(stimulus)

        # Build one epoch per reset
        epochs = [Epoch(fall, rise, clocks) for fall, rise in reset_intervals(stimulus)]
        for epoch, following in zip(epochs, epochs[1:]):
            epoch.next_fall = following.fall
        check_clock_stops(epochs, clocks)
        check_pixel_stops(lines, clocks)
        for epoch in epochs:
            epoch.accept_line = find_acceptance(epoch, lines)
        return lines, epochs

    def run(self, stimulus):
        result = Result()
        result.lines, result.epochs = self.analyse(stimulus)
        lines = result.lines
        epochs = result.epochs
        self.lattice = Lattice(self.candidates)

        # Walk the lines epoch by epoch
        video_number = 0
        for epoch_index, epoch in enumerate(epochs):
            shadow = Registers()
            active = Registers()
            previous_accepted = None
            error_above = None
            for line in lines:
                if not epoch.fall <= line.sav < epoch.next_fall:
                    continue
                accepted = epoch.accept_line is not None and line.index >= epoch.accept_line
                fall = epoch.next_fall

                # Parse a blanking line
                if line.vertical:
                    if accepted and not line.cut:
                        self.parse_blanking(line, fall, shadow, result)
                    previous_accepted = line if accepted else previous_accepted
                    continue

                video = VideoLine(line, video_number)
                video.epoch = epoch_index
                video_number += 1
                result.video_lines.append(video)

                # Drop a line cut by a SAV
                # The frame start passes to the next complete line, so previous_accepted stays.
                if line.cut:
                    video.side = active.side
                    video.words = [0] * OUTPUT_COLUMNS
                    video.note = "cut by a SAV"
                    continue

                # Load the active registers at a video start
                if accepted and previous_accepted is not None and previous_accepted.vertical:
                    active = shadow.copy()
                    video.first = True
                    error_above = None
                video.side = active.side

                if not accepted:
                    codes, _ = process_line(line.window, active, self.lattice.reader(False, ""))
                    video.words = output_words(codes, active.side)
                    continue

                # Decide the outcome from the next reset
                video.accepted = True
                if fall == math.inf or fall > line.window_end + VIDEO_SENT_AFTER:
                    video.status = STATUS_SENT
                    video.note = "sent"
                elif fall < line.window_end + VIDEO_LOST_BEFORE:
                    video.status = STATUS_NOT_SENT
                    video.note = "lost to a reset"
                else:
                    video.status = STATUS_EITHER
                    video.note = "output meets a reset"

                strict = video.status != STATUS_NOT_SENT
                reader = self.lattice.reader(strict, f"video line {video.number} (SAV at {line.sav})")
                statistics = result.statistics if strict else None
                codes, error_below = process_line(line.window, active, reader, error_above, statistics)
                video.words = output_words(codes, active.side)
                error_above = error_below
                previous_accepted = line
        return result

    def parse_blanking(self, line, fall, shadow, result):
        if fall != math.inf and fall <= line.window_end + BLANKING_LOST_BEFORE:
            outcome = "line lost"
        elif fall != math.inf and fall <= line.window_end + BLANKING_APPLIED_AFTER:
            outcome = "uncertain"
        else:
            outcome = "applied"
        for packet in packets.parse_window(line.window, self.candidates):
            result.packets.append((line, packet, outcome))
            if not packet.written or outcome == "line lost":
                continue
            kind = packet.action[0]
            if kind == "lattice":
                _, colour, address, entry = packet.action
                if outcome == "applied":
                    self.lattice.write(colour, address, entry)
                else:
                    self.lattice.poison(colour, address)
            elif outcome == "applied":
                _, address, value = packet.action
                shadow.write(address, value)
