# Configuration packet coding

PAYLOAD_BITS = 21
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1
IDLE_WORD = 0x808080

CRC_POLYNOMIAL = 0x1021
CRC_INITIAL = 0xFFFF

KIND_IDLE = 0
KIND_LATTICE = 1
KIND_REGISTER = 2
KIND_RESERVED = 3

COLOUR_INVALID = 3


# Packet sizes

def data_words(candidates):
    return -(-32 * candidates // PAYLOAD_BITS)


def packet_words(candidates):
    return data_words(candidates) + 2


# Byte and word coding

def encode_byte(payload):
    # Put the inverted top payload bit in bit 7
    inverted = (~payload >> 6) & 1
    return (inverted << 7) | (payload & 0x7F)


def byte_valid(byte):
    return ((byte >> 7) & 1) != ((byte >> 6) & 1)


def encode_word(payload):
    red = encode_byte((payload >> 14) & 0x7F)
    green = encode_byte((payload >> 7) & 0x7F)
    blue = encode_byte(payload & 0x7F)
    return (red << 16) | (green << 8) | blue


def word_valid(word):
    return all(byte_valid((word >> shift) & 0xFF) for shift in (16, 8, 0))


def decode_word(word):
    red = (word >> 16) & 0x7F
    green = (word >> 8) & 0x7F
    blue = word & 0x7F
    return (red << 14) | (green << 7) | blue


# CRC-16

def crc16(bits, crc=CRC_INITIAL):
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def payload_bits(payload):
    return [(payload >> index) & 1 for index in range(PAYLOAD_BITS - 1, -1, -1)]


def packet_crc(payloads):
    bits = []
    for payload in payloads:
        bits.extend(payload_bits(payload))
    return crc16(bits)


# Header fields

def header_payload(kind, colour=0, lattice_class=0, level=0, address=0):
    return ((kind & 3) << 19) | ((colour & 3) << 17) | ((lattice_class & 1) << 16) \
        | ((level & 0xFF) << 8) | (address & 0xFF)


def header_fields(payload):
    return {
        "kind": (payload >> 19) & 3,
        "colour": (payload >> 17) & 3,
        "class": (payload >> 16) & 1,
        "level": (payload >> 8) & 0xFF,
        "address": payload & 0xFF,
    }


# Packet building

def packet_payloads(header, entry_bits, candidates):
    count = data_words(candidates)
    payloads = [header]
    for index in range(count):
        payloads.append((entry_bits >> (PAYLOAD_BITS * index)) & PAYLOAD_MASK)
    payloads.append(packet_crc(payloads))
    return payloads


def build_packet(header, entry_bits, candidates):
    return [encode_word(payload) for payload in packet_payloads(header, entry_bits, candidates)]


def lattice_packet(colour, lattice_class, level, entry_bits, candidates):
    header = header_payload(KIND_LATTICE, colour, lattice_class, level)
    return build_packet(header, entry_bits, candidates)


def register_packet(address, value, candidates):
    header = header_payload(KIND_REGISTER, address=address)
    return build_packet(header, value & PAYLOAD_MASK, candidates)


# Window parser

class PacketResult:
    def __init__(self, start, words, candidates):
        self.start = start
        self.end = start + len(words) - 1
        self.words = list(words)
        self.complete = len(words) == packet_words(candidates)
        self.all_valid = all(word_valid(word) for word in words)
        payloads = [decode_word(word) for word in words]
        self.fields = header_fields(payloads[0])
        self.action = None
        self.reason = None

        # Check the packet in the order of the drop rules
        if not self.complete:
            self.reason = "open at the end of the window"
            return
        if not self.all_valid:
            self.reason = "invalid byte"
            return
        crc_received = payloads[-1] & 0xFFFF
        if packet_crc(payloads[:-1]) != crc_received:
            self.reason = "CRC mismatch"
            return
        if self.fields["kind"] not in (KIND_LATTICE, KIND_REGISTER):
            self.reason = "reserved kind"
            return
        if self.fields["colour"] == COLOUR_INVALID:
            self.reason = "invalid colour"
            return

        # Collect the entry bits of the data words
        entry = 0
        for index, payload in enumerate(payloads[1:-1]):
            entry |= payload << (PAYLOAD_BITS * index)
        if self.fields["kind"] == KIND_LATTICE:
            entry &= (1 << (32 * candidates)) - 1
            address = (self.fields["class"] << 8) | self.fields["level"]
            self.action = ("lattice", self.fields["colour"], address, entry)
        else:
            self.action = ("register", self.fields["address"], entry & PAYLOAD_MASK)

    @property
    def written(self):
        return self.action is not None


def parse_window(words, candidates):
    length = packet_words(candidates)
    results = []
    open_words = None
    open_start = 0
    for index, word in enumerate(words):

        # Skip idle and invalid words between packets
        if open_words is None:
            if not word_valid(word):
                continue
            if header_fields(decode_word(word))["kind"] == KIND_IDLE:
                continue
            open_words = [word]
            open_start = index
            continue

        # Close the packet on its CRC word
        open_words.append(word)
        if len(open_words) == length:
            results.append(PacketResult(open_start, open_words, candidates))
            open_words = None

    # Drop a packet still open at the line end
    if open_words is not None:
        results.append(PacketResult(open_start, open_words, candidates))
    return results
