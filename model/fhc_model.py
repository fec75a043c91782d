from collections import namedtuple
from dataclasses import dataclass

FLOW_ENTRIES = 256
SECTION_ENTRIES = 512
CAUSES = ('malformed', 'truncated', 'no_flow', 'concatenated', 'overrun',
          'section_invalid', 'method', 'oversize')

BEAT_BYTES = 32
ALL_KEEP = (1 << BEAT_BYTES) - 1
LENGTH_LIMIT = 65535
OUTPUT_LIMIT = 8192
MINIMUM_FRAME = 60
PRB_VALUES = 24

ETHERTYPE_VLAN = 0x8100
ETHERTYPE_STAG = 0x88A8
ETHERTYPE_ECPRI = 0xAEFE

ACTION_PASS = 0
ACTION_EXPAND = 1
ACTION_RECOMPRESS = 2
ACTION_SPARE = 3

METHOD_NONE = 0
METHOD_BFP = 1

COUNTER_ADDRESSES = {
    'frames_in': 0x2010,
    'frames_out': 0x2014,
    'frames_passed': 0x2018,
    'sections': 0x201C,
    'prbs': 0x2020,
    'saturated': 0x2024,
}
DISCARD_BASE = 0x2030
COUNTER_MASK = 0xFFFFFFFF

FlowEntry = namedtuple('FlowEntry', 'valid action out_width dynamic base carrier')
SectionEntry = namedtuple('SectionEntry', 'valid in_method in_width override out_width')


def discard_address(cause):
    return DISCARD_BASE + 4 * CAUSES.index(cause)


def width_code(width):
    if not 1 <= width <= 16:
        raise ValueError(f'width {width} is outside 1 to 16')
    return width & 15


def code_width(code):
    return code or 16


def check_range(name, value, limit):
    if not 0 <= value < limit:
        raise ValueError(f'{name} {value} is outside 0 to {limit - 1}')
    return value


# table entries

class Tables:
    def __init__(self):
        self.flow = [0] * FLOW_ENTRIES
        self.section = [0] * SECTION_ENTRIES

    @staticmethod
    def flow_entry(valid, action, out_width=16, dynamic=False, base=0, carrier=0):
        return (int(bool(valid))
                | check_range('action', action, 4) << 1
                | width_code(out_width) << 4
                | int(bool(dynamic)) << 8
                | check_range('base', base, 512) << 16
                | check_range('carrier', carrier, 512) << 32)

    @staticmethod
    def section_entry(valid, in_method=METHOD_BFP, in_width=16, override=False, out_width=16):
        return (int(bool(valid))
                | width_code(in_width) << 4
                | check_range('method', in_method, 16) << 8
                | int(bool(override)) << 12
                | width_code(out_width) << 16)


flow_entry = Tables.flow_entry
section_entry = Tables.section_entry


def decode_flow(word):
    return FlowEntry(valid=bool(word & 1),
                     action=word >> 1 & 3,
                     out_width=code_width(word >> 4 & 15),
                     dynamic=bool(word >> 8 & 1),
                     base=word >> 16 & 0x1FF,
                     carrier=word >> 32 & 0x1FF)


def decode_section(word):
    return SectionEntry(valid=bool(word & 1),
                        in_method=word >> 8 & 15,
                        in_width=code_width(word >> 4 & 15),
                        override=bool(word >> 12 & 1),
                        out_width=code_width(word >> 16 & 15))


# bit packing, most significant first

def pack_fields(fields, width):
    bits = len(fields) * width
    if bits % 8:
        raise ValueError(f'{len(fields)} fields of {width} bits do not fill whole bytes')
    mask = (1 << width) - 1
    total = 0
    for field in fields:
        total = total << width | (field & mask)
    return total.to_bytes(bits // 8, 'big')


def unpack_fields(data, width, count):
    bits = len(data) * 8
    if count * width > bits:
        raise ValueError(f'{count} fields of {width} bits do not fit in {len(data)} bytes')
    mask = (1 << width) - 1
    total = int.from_bytes(data, 'big')
    return [total >> (bits - (index + 1) * width) & mask for index in range(count)]


# arithmetic

def sign_extend(field, width):
    field &= (1 << width) - 1
    if field >> (width - 1):
        return field - (1 << width)
    return field


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    clipped = min(max(value, low), high)
    return clipped, clipped != value


def significant_bits(value):
    if value < 0:
        value = ~value
    return value.bit_length() + 1


def decompress_prb(parameter_byte, mantissas, width):
    exponent = parameter_byte & 15
    values = []
    flags = []
    for field in mantissas:
        value, clipped = saturate(sign_extend(field, width) << exponent, 16)
        values.append(value)
        flags.append(clipped)
    return values, flags


def compress_prb(values, width):
    exponent = max(0, max(significant_bits(value) for value in values) - width)
    mask = (1 << width) - 1
    mantissas = []
    flags = []
    for value in values:
        if exponent:
            value = (value + (1 << (exponent - 1))) >> exponent
        value, clipped = saturate(value, width)
        mantissas.append(value & mask)
        flags.append(clipped)
    return exponent, mantissas, flags


def expand(values):
    return pack_fields([value & 0xFFFF for value in values], 16)


def prb_bytes(method, width):
    if method == METHOD_NONE:
        return 2 * PRB_VALUES
    return 3 * width + 1


def read_prb(data, method, width):
    if method == METHOD_NONE:
        fields = unpack_fields(data, 16, PRB_VALUES)
        return [sign_extend(field, 16) for field in fields], [False] * PRB_VALUES
    mantissas = unpack_fields(data[1:], width, PRB_VALUES)
    return decompress_prb(data[0], mantissas, width)


def write_prb(values, method, width):
    if method == METHOD_NONE:
        return expand(values), [False] * PRB_VALUES
    exponent, mantissas, flags = compress_prb(values, width)
    return bytes([exponent]) + pack_fields(mantissas, width), flags


# beats

def frame_bytes(beats):
    if not beats:
        raise ValueError('a frame has at least one beat')
    data = bytearray()
    malformed = False
    for index, (beat, keep) in enumerate(beats):
        if len(beat) != BEAT_BYTES or not 0 <= keep <= ALL_KEEP:
            raise ValueError(f'beat {index} is not 32 bytes with a 32-bit keep')
        if index < len(beats) - 1:
            malformed |= keep != ALL_KEEP
            data += beat
            continue
        count = keep.bit_length()
        if keep == 0 or keep != (1 << count) - 1:
            malformed = True
            count = bin(keep).count('1')
        data += beat[:count]
    return bytes(data), malformed


def output_beats(output):
    beats = []
    for start in range(0, len(output), BEAT_BYTES):
        chunk = output[start:start + BEAT_BYTES]
        # bytes outside tkeep in the last beat are given as zero, and a receiver must ignore them
        beats.append((bytes(chunk).ljust(BEAT_BYTES, b'\0'), (1 << len(chunk)) - 1))
    return beats


# frame decision

@dataclass
class FrameResult:
    sent: bool
    cause: str | None = None
    passed: bool = False
    output: bytes = b''
    sections: int = 0
    prbs: int = 0
    saturated: int = 0


def discarded(cause):
    return FrameResult(sent=False, cause=cause)


def pass_through(frame, length):
    if length > OUTPUT_LIMIT:
        return discarded('oversize')
    return FrameResult(sent=True, passed=True, output=frame)


def process_frame(beats, tables):
    frame, malformed = frame_bytes(beats)
    if malformed:
        return discarded('malformed')
    length = min(len(frame), LENGTH_LIMIT)

    # frames that are not ecpri iq data
    if length < 14:
        return pass_through(frame, length)
    # a second tag of either kind is not decoded, so such a frame is not ecpri
    header = 18 if int.from_bytes(frame[12:14], 'big') in (ETHERTYPE_VLAN, ETHERTYPE_STAG) else 14
    if length < header + 2:
        return pass_through(frame, length)
    if int.from_bytes(frame[header - 2:header], 'big') != ETHERTYPE_ECPRI or frame[header + 1] != 0:
        return pass_through(frame, length)

    if length < header + 6:
        return discarded('truncated')
    flow = decode_flow(tables.flow[frame[header + 5]])
    if flow.valid and flow.action in (ACTION_PASS, ACTION_SPARE):
        return pass_through(frame, length)

    message_end = header + 4 + int.from_bytes(frame[header + 2:header + 4], 'big')
    if length < message_end:
        return discarded('truncated')
    if not flow.valid:
        return discarded('no_flow')
    # only the concatenation bit of the common header is checked, revision and reserved bits are copied
    if frame[header] & 1:
        return discarded('concatenated')
    if message_end < header + 12:
        return discarded('overrun')

    output = bytearray(frame[:header + 12])
    header_length = 6 if flow.dynamic else 4
    sections = 0
    prbs = 0
    saturated = 0
    offset = header + 12
    while offset < message_end:
        if offset + header_length > message_end:
            return discarded('overrun')

        # input format
        section_id = frame[offset] << 4 | frame[offset + 1] >> 4
        entry = decode_section(tables.section[(flow.base + section_id) % SECTION_ENTRIES])
        if flow.dynamic:
            in_method = frame[offset + 4] & 15
            in_width = code_width(frame[offset + 4] >> 4)
        elif entry.valid:
            in_method = entry.in_method
            in_width = entry.in_width
        else:
            return discarded('section_invalid')
        if in_method not in (METHOD_NONE, METHOD_BFP):
            return discarded('method')

        # start prb and prb count are not checked against the carrier
        count = frame[offset + 3] or flow.carrier
        size_in = prb_bytes(in_method, in_width)
        start = offset + header_length
        if start + count * size_in > message_end:
            return discarded('overrun')

        # output format
        if flow.action == ACTION_EXPAND:
            out_method = METHOD_NONE
            out_width = 16
        else:
            out_method = METHOD_BFP
            out_width = entry.out_width if entry.valid and entry.override else flow.out_width

        output += frame[offset:offset + 4]
        if flow.dynamic:
            output.append(width_code(out_width) << 4 | out_method)
            output.append(frame[offset + 5])
        for index in range(count):
            position = start + index * size_in
            values, flags_in = read_prb(frame[position:position + size_in], in_method, in_width)
            data, flags_out = write_prb(values, out_method, out_width)
            output += data
            saturated += sum(1 for first, second in zip(flags_in, flags_out) if first or second)

        # a section of no prbs still counts as a section
        sections += 1
        prbs += count
        offset = start + count * size_in

    if len(output) > OUTPUT_LIMIT:
        return discarded('oversize')
    output[header + 2:header + 4] = (len(output) - header - 4).to_bytes(2, 'big')
    output = output.ljust(MINIMUM_FRAME, b'\0')
    return FrameResult(sent=True, output=bytes(output), sections=sections, prbs=prbs,
                       saturated=saturated)


# counters

class Counters:
    def __init__(self):
        self.clear()

    def clear(self):
        self.frames_in = 0
        self.frames_out = 0
        self.frames_passed = 0
        self.sections = 0
        self.prbs = 0
        self.saturated = 0
        self.discards = dict.fromkeys(CAUSES, 0)

    def add(self, result):
        self.frames_in = (self.frames_in + 1) & COUNTER_MASK
        if not result.sent:
            self.discards[result.cause] = (self.discards[result.cause] + 1) & COUNTER_MASK
            return
        self.frames_out = (self.frames_out + 1) & COUNTER_MASK
        self.frames_passed = (self.frames_passed + int(result.passed)) & COUNTER_MASK
        self.sections = (self.sections + result.sections) & COUNTER_MASK
        self.prbs = (self.prbs + result.prbs) & COUNTER_MASK
        self.saturated = (self.saturated + result.saturated) & COUNTER_MASK

    def registers(self):
        # 0x2028 and 0x202C are not mapped and are left out
        values = {address: getattr(self, name) for name, address in COUNTER_ADDRESSES.items()}
        for cause in CAUSES:
            values[discard_address(cause)] = self.discards[cause]
        return dict(sorted(values.items()))
