import random
import unittest

from model.fhc_model import (
    ACTION_EXPAND, ACTION_PASS, ACTION_RECOMPRESS, ACTION_SPARE, ALL_KEEP, CAUSES, ETHERTYPE_STAG,
    ETHERTYPE_VLAN, FLOW_ENTRIES, METHOD_BFP, METHOD_NONE, SECTION_ENTRIES, Counters, Tables,
    compress_prb, decode_flow, decode_section, decompress_prb, expand, output_beats, pack_fields,
    process_frame, read_prb, significant_bits, unpack_fields, write_prb)

FLOW_INDEX = 5
BASE = 100


def ethernet(vlan=False, ethertype=0xAEFE, tag=ETHERTYPE_VLAN):
    addresses = bytes(range(1, 13))
    header = tag.to_bytes(2, 'big') + b'\x20\x07' if vlan else b''
    return addresses + header + ethertype.to_bytes(2, 'big')


def section(section_id, count, comp_header=None, reserved=0x5A, start_prb=0x123):
    header = bytes([section_id >> 4,
                    (section_id & 15) << 4 | 0x8 | start_prb >> 8,
                    start_prb & 0xFF,
                    count])
    if comp_header is not None:
        header += bytes([comp_header, reserved])
    return header


def ecpri(body, vlan=False, flow_index=FLOW_INDEX, concatenated=False, message_type=0,
          payload_size=None, padding=b'', ethertype=0xAEFE, tag=ETHERTYPE_VLAN):
    application = bytes([0x00, flow_index, 0x80, 0x00, 0x10, 0x21, 0x43, 0x07])
    payload = application + body
    size = len(payload) if payload_size is None else payload_size
    common = bytes([0x10 | int(concatenated), message_type]) + size.to_bytes(2, 'big')
    return ethernet(vlan, ethertype, tag) + common + payload + padding


def bfp_prb(exponent, mantissas, width):
    return bytes([exponent]) + pack_fields(mantissas, width)


def random_values(generator, bits=16):
    return [generator.randrange(-(1 << (bits - 1)), 1 << (bits - 1)) for _ in range(24)]


def tables_for(action, out_width=16, dynamic=False, carrier=0, entries=()):
    tables = Tables()
    tables.flow[FLOW_INDEX] = Tables.flow_entry(1, action, out_width, dynamic, BASE, carrier)
    for section_id, word in entries:
        tables.section[(BASE + section_id) % SECTION_ENTRIES] = word
    return tables


def run(frame, tables):
    return process_frame(output_beats(frame), tables)


class PackingTest(unittest.TestCase):

    def test_fields_most_significant_first(self):
        self.assertEqual(pack_fields([1, 2, 3, 4], 4), b'\x12\x34')
        self.assertEqual(pack_fields([0x1FF, 0, 0x155, 0, 0, 0, 0, 0x0AA], 9),
                         bytes([0xFF, 0x80, 0x2A, 0xA0, 0, 0, 0, 0, 0xAA]))
        self.assertEqual(unpack_fields(b'\x12\x34', 4, 4), [1, 2, 3, 4])

    def test_round_trip_every_width(self):
        generator = random.Random(1)
        for width in range(1, 17):
            fields = [generator.randrange(1 << width) for _ in range(24)]
            data = pack_fields(fields, width)
            self.assertEqual(len(data), 3 * width)
            self.assertEqual(unpack_fields(data, width, 24), fields)

    def test_partial_bytes_rejected(self):
        with self.assertRaises(ValueError):
            pack_fields([1, 2, 3], 3)


class ArithmeticTest(unittest.TestCase):

    def test_significant_bits(self):
        cases = {0: 1, -1: 1, 1: 2, -2: 2, 2: 3, 127: 8, -128: 8, 128: 9, 32767: 16, -32768: 16}
        for value, bits in cases.items():
            self.assertEqual(significant_bits(value), bits, value)

    def test_decompress(self):
        values, flags = decompress_prb(0xF2, [0b011, 0b100, 0b111] + [0] * 21, 3)
        self.assertEqual(values[:3], [12, -16, -4])
        self.assertFalse(any(flags))

    def test_decompress_saturates(self):
        values, flags = decompress_prb(1, [0x4000, 0x8000, 0x3FFF] + [0] * 21, 16)
        self.assertEqual(values[:3], [32767, -32768, 0x7FFE])
        self.assertEqual(flags[:3], [True, True, False])

    def test_exponent_15_with_minus_32768(self):
        values, flags = decompress_prb(15, [1] + [0] * 23, 1)
        self.assertEqual(values[0], -32768)
        self.assertFalse(flags[0])
        exponent, mantissas, flags = compress_prb([-32768] + [0] * 23, 1)
        self.assertEqual(exponent, 15)
        self.assertEqual(mantissas, [1] + [0] * 23)
        self.assertFalse(any(flags))
        exponent, mantissas, flags = compress_prb([-32768] + [0] * 23, 16)
        self.assertEqual((exponent, mantissas[0], flags[0]), (0, 0x8000, False))

    def test_compress_rounds(self):
        exponent, mantissas, flags = compress_prb([100, -3, -100, 8] + [0] * 20, 4)
        self.assertEqual(exponent, 4)
        self.assertEqual(mantissas[:4], [6, 0, 0b1010, 1])
        self.assertFalse(any(flags))

    def test_saturation_at_width_1(self):
        exponent, mantissas, flags = compress_prb([1, -1, 0, -2] + [0] * 20, 1)
        self.assertEqual(exponent, 1)
        self.assertEqual(mantissas[:4], [0, 0, 0, 1])
        self.assertEqual(flags[:4], [True, False, False, False])
        exponent, mantissas, flags = compress_prb([32767, -32768] + [0] * 22, 1)
        self.assertEqual(exponent, 15)
        self.assertEqual(mantissas[:2], [0, 1])
        self.assertEqual(flags[:2], [True, False])

    def test_rounding_overflow(self):
        exponent, mantissas, flags = compress_prb([255, -256, 254] + [0] * 21, 8)
        self.assertEqual(exponent, 1)
        self.assertEqual(mantissas[:3], [0x7F, 0x80, 0x7F])
        self.assertEqual(flags[:3], [True, False, False])
        exponent, mantissas, flags = compress_prb([32767] + [0] * 23, 8)
        self.assertEqual((exponent, mantissas[0], flags[0]), (8, 0x7F, True))

    def test_every_width_round_trip(self):
        generator = random.Random(2)
        for width in range(1, 17):
            for exponent in range(0, 17 - width):
                fields = [generator.randrange(1 << width) for _ in range(24)]
                fields[0] = 1 << (width - 1)
                values, flags = decompress_prb(exponent, fields, width)
                self.assertFalse(any(flags), (width, exponent))
                self.assertEqual(compress_prb(values, width), (exponent, fields, [False] * 24),
                                 (width, exponent))

    def test_method_0_prb(self):
        values = [-32768, 32767, -1, 1] + [0] * 20
        data = expand(values)
        self.assertEqual(data[:8], bytes([0x80, 0, 0x7F, 0xFF, 0xFF, 0xFF, 0, 1]))
        self.assertEqual(len(data), 48)
        self.assertEqual(read_prb(data, METHOD_NONE, 5), (values, [False] * 24))
        self.assertEqual(write_prb(values, METHOD_NONE, 16), (data, [False] * 24))


class TableTest(unittest.TestCase):

    def test_flow_entry_fields(self):
        word = Tables.flow_entry(1, ACTION_RECOMPRESS, 9, True, 0x1A5, 0x111)
        self.assertEqual(word, 0x0000011101A50195)
        self.assertEqual(Tables.flow_entry(1, ACTION_EXPAND, 16) >> 4 & 15, 0)
        self.assertEqual(decode_flow(word), (True, ACTION_RECOMPRESS, 9, True, 0x1A5, 0x111))

    def test_section_entry_fields(self):
        word = Tables.section_entry(1, METHOD_BFP, 9, True, 4)
        self.assertEqual(word, 0x41191)
        self.assertEqual(decode_section(word), (True, METHOD_BFP, 9, True, 4))
        self.assertEqual(decode_section(Tables.section_entry(1, 0, 16, False, 16)).in_width, 16)

    def test_sizes_and_ranges(self):
        tables = Tables()
        self.assertEqual((len(tables.flow), len(tables.section)), (FLOW_ENTRIES, SECTION_ENTRIES))
        with self.assertRaises(ValueError):
            Tables.flow_entry(1, ACTION_RECOMPRESS, 0)
        with self.assertRaises(ValueError):
            Tables.section_entry(1, METHOD_BFP, 17)


class TransformTest(unittest.TestCase):

    def setUp(self):
        self.generator = random.Random(3)

    def check_header(self, frame, result, vlan):
        header = 18 if vlan else 14
        self.assertTrue(result.sent)
        self.assertIsNone(result.cause)
        self.assertFalse(result.passed)
        self.assertEqual(result.output[:header + 2], frame[:header + 2])
        self.assertEqual(result.output[header + 4:header + 12], frame[header + 4:header + 12])

    def payload_size(self, result, vlan):
        header = 18 if vlan else 14
        return int.from_bytes(result.output[header + 2:header + 4], 'big')

    def test_recompress_every_width(self):
        for vlan in (False, True):
            for width in range(1, 17):
                values = [random_values(self.generator) for _ in range(4)]
                body = section(3, 4) + b''.join(expand(prb) for prb in values)
                frame = ecpri(body, vlan=vlan)
                tables = tables_for(ACTION_RECOMPRESS, width,
                                    entries=[(3, Tables.section_entry(1, METHOD_NONE, 16))])
                result = run(frame, tables)
                self.check_header(frame, result, vlan)
                expected = section(3, 4)
                for prb in values:
                    exponent, mantissas, _ = compress_prb(prb, width)
                    expected += bfp_prb(exponent, mantissas, width)
                start = 30 if vlan else 26
                self.assertEqual(result.output[start:start + len(expected)], expected)
                self.assertEqual(self.payload_size(result, vlan), 12 + 4 * (3 * width + 1))
                self.assertEqual((result.sections, result.prbs), (1, 4))

    def test_payload_size_and_tagged_offsets(self):
        mantissas = list(range(24))
        body = section(1, 2) + bfp_prb(0, mantissas, 5) * 2
        frame = ecpri(body, vlan=True)
        tables = tables_for(ACTION_RECOMPRESS, 8, entries=[(1, Tables.section_entry(1, METHOD_BFP, 5))])
        result = run(frame, tables)
        self.assertEqual(len(result.output), 30 + 4 + 2 * 25)
        self.assertEqual(result.output[20:22], (8 + 4 + 2 * 25).to_bytes(2, 'big'))
        widened = [(field - 32 if field >= 16 else field) & 0xFF for field in mantissas]
        self.assertEqual(result.output[34:59], bfp_prb(0, widened, 8))

    def test_method_0_in_and_out(self):
        values = [random_values(self.generator) for _ in range(5)]
        body = section(2, 5) + b''.join(expand(prb) for prb in values)
        frame = ecpri(body)
        tables = tables_for(ACTION_EXPAND, entries=[(2, Tables.section_entry(1, METHOD_NONE, 9))])
        result = run(frame, tables)
        self.assertEqual(result.output, frame)
        self.assertEqual(result.saturated, 0)

    def test_expand_bfp(self):
        body = section(2, 1, comp_header=0x91) + bfp_prb(3, [0x100, 0xFF] + [1] * 22, 9)
        frame = ecpri(body)
        result = run(frame, tables_for(ACTION_EXPAND, dynamic=True))
        self.check_header(frame, result, False)
        self.assertEqual(result.output[26:32], bytes(section(2, 1, comp_header=0x00)))
        self.assertEqual(result.output[32:36], bytes([0xF8, 0x00, 0x07, 0xF8]))
        self.assertEqual(result.output[36:38], b'\x00\x08')
        self.assertEqual(self.payload_size(result, False), 8 + 6 + 48)

    def test_dynamic_header(self):
        prb = bfp_prb(2, [0x800] + list(range(1, 24)), 12)
        body = section(7, 1, comp_header=0xC1, reserved=0x33) + prb
        frame = ecpri(body)
        result = run(frame, tables_for(ACTION_RECOMPRESS, 12, dynamic=True))
        self.check_header(frame, result, False)
        self.assertEqual(result.output[26:32], section(7, 1, comp_header=0xC1, reserved=0x33))
        self.assertEqual(result.output[32:32 + len(prb)], prb)

        result = run(frame, tables_for(ACTION_RECOMPRESS, 16, dynamic=True))
        self.assertEqual(result.output[30], 0x01)
        self.assertEqual(result.output[31], 0x33)
        self.assertEqual(len(result.output), 26 + 6 + 49)

    def test_static_header_copied(self):
        body = section(7, 1) + bfp_prb(0, [0] * 24, 4)
        frame = ecpri(body)
        tables = tables_for(ACTION_RECOMPRESS, 16, entries=[(7, Tables.section_entry(1, METHOD_BFP, 4))])
        result = run(frame, tables)
        self.assertEqual(result.output[26:30], section(7, 1))
        self.assertEqual(len(result.output), 26 + 4 + 49)
        self.assertEqual(self.payload_size(result, False), 8 + 4 + 49)

    def test_override_enable(self):
        body = section(9, 1) + bfp_prb(0, [5] * 24, 8)
        frame = ecpri(body)
        width_of = lambda result: (self.payload_size(result, False) - 13) // 3
        override = Tables.section_entry(1, METHOD_BFP, 8, True, 4)
        disabled = Tables.section_entry(1, METHOD_BFP, 8, False, 4)
        self.assertEqual(width_of(run(frame, tables_for(ACTION_RECOMPRESS, 10, entries=[(9, override)]))), 4)
        self.assertEqual(width_of(run(frame, tables_for(ACTION_RECOMPRESS, 10, entries=[(9, disabled)]))), 10)

        # dynamic sections with an invalid entry take the flow width even when override bits are set
        dynamic = ecpri(section(9, 1, comp_header=0x81) + bfp_prb(0, [5] * 24, 8))
        stale = Tables.section_entry(0, METHOD_BFP, 8, True, 4)
        result = run(dynamic, tables_for(ACTION_RECOMPRESS, 10, dynamic=True, entries=[(9, stale)]))
        self.assertEqual(result.output[30], 0xA1)
        result = run(dynamic, tables_for(ACTION_RECOMPRESS, 10, dynamic=True, entries=[(9, override)]))
        self.assertEqual(result.output[30], 0x41)

    def test_expand_ignores_override(self):
        body = section(9, 1) + bfp_prb(0, [5] * 24, 8)
        override = Tables.section_entry(1, METHOD_BFP, 8, True, 4)
        result = run(ecpri(body), tables_for(ACTION_EXPAND, 10, entries=[(9, override)]))
        self.assertEqual(len(result.output), 26 + 4 + 48)

    def test_section_index_wraps(self):
        tables = tables_for(ACTION_RECOMPRESS, 4)
        tables.flow[FLOW_INDEX] = Tables.flow_entry(1, ACTION_RECOMPRESS, 4, False, 500, 0)
        tables.section[(500 + 0xABC) % 512] = Tables.section_entry(1, METHOD_BFP, 2)
        result = run(ecpri(section(0xABC, 1) + bfp_prb(0, [1] * 24, 2)), tables)
        self.assertTrue(result.sent)
        self.assertEqual(result.output[26:30], section(0xABC, 1))

    def test_carrier_count_and_empty_section(self):
        entries = [(1, Tables.section_entry(1, METHOD_BFP, 2)), (2, Tables.section_entry(1, METHOD_BFP, 2))]
        body = section(1, 0) + bfp_prb(1, [1] * 24, 2) * 3 + section(2, 0)
        tables = tables_for(ACTION_RECOMPRESS, 3, carrier=3, entries=entries)
        result = run(ecpri(body + bfp_prb(1, [1] * 24, 2) * 3), tables)
        self.assertEqual((result.sections, result.prbs), (2, 6))
        tables = tables_for(ACTION_RECOMPRESS, 3, carrier=0, entries=entries)
        result = run(ecpri(section(1, 0) + section(2, 0)), tables)
        self.assertEqual((result.sections, result.prbs), (2, 0))
        self.assertEqual(result.output[26:34], section(1, 0) + section(2, 0))

    def test_padding_to_60_and_input_padding_dropped(self):
        body = section(1, 1) + bfp_prb(0, [1] * 24, 1)
        tables = tables_for(ACTION_RECOMPRESS, 1, entries=[(1, Tables.section_entry(1, METHOD_BFP, 1))])
        frame = ecpri(body, padding=b'\xEE' * 29)
        result = run(frame, tables)
        self.assertEqual(len(result.output), 60)
        self.assertEqual(result.output[:34], frame[:34])
        self.assertEqual(result.output[34:], bytes(26))
        self.assertEqual(self.payload_size(result, False), 16)

        long_body = section(1, 8) + bfp_prb(0, [1] * 24, 1) * 8
        result = run(ecpri(long_body, padding=b'\xEE' * 7), tables)
        self.assertEqual(len(result.output), 26 + 4 + 32)
        self.assertNotIn(0xEE, result.output)

    def test_saturation_count(self):
        entries = [(1, Tables.section_entry(1, METHOD_BFP, 16))]
        prb = bfp_prb(1, [0x4000, 0x8000] + [0] * 22, 16)
        result = run(ecpri(section(1, 1) + prb), tables_for(ACTION_EXPAND, entries=entries))
        self.assertEqual(result.saturated, 2)
        result = run(ecpri(section(1, 1) + prb), tables_for(ACTION_RECOMPRESS, 1, entries=entries))
        self.assertEqual(result.saturated, 2)
        prb = bfp_prb(0, [1] + [0] * 23, 16)
        result = run(ecpri(section(1, 1) + prb), tables_for(ACTION_RECOMPRESS, 1, entries=entries))
        self.assertEqual(result.saturated, 1)

    def test_jumbo_input_shrinks_to_fit(self):
        values = [random_values(self.generator) for _ in range(180)]
        body = section(1, 180) + b''.join(expand(prb) for prb in values)
        frame = ecpri(body)
        self.assertEqual(len(frame), 8670)
        entries = [(1, Tables.section_entry(1, METHOD_NONE, 16))]
        result = run(frame, tables_for(ACTION_RECOMPRESS, 9, entries=entries))
        self.assertTrue(result.sent)
        self.assertEqual(len(result.output), 30 + 180 * 28)
        self.assertEqual((result.sections, result.prbs), (1, 180))

    def test_transformed_oversize(self):
        body = section(1, 200) + bfp_prb(0, [1] * 24, 9) * 200
        entries = [(1, Tables.section_entry(1, METHOD_BFP, 9))]
        self.assertEqual(run(ecpri(body), tables_for(ACTION_EXPAND, entries=entries)).cause, 'oversize')
        self.assertTrue(run(ecpri(body), tables_for(ACTION_RECOMPRESS, 9, entries=entries)).sent)

        fit = section(1, 170) + bfp_prb(0, [1] * 24, 9) * 170
        result = run(ecpri(fit), tables_for(ACTION_EXPAND, entries=entries))
        self.assertEqual(len(result.output), 30 + 170 * 48)


class PassThroughTest(unittest.TestCase):

    def assert_passed(self, frame, tables):
        result = run(frame, tables)
        self.assertEqual((result.sent, result.passed, result.cause), (True, True, None))
        self.assertEqual(result.output, frame)
        self.assertEqual((result.sections, result.prbs, result.saturated), (0, 0, 0))

    def test_not_ecpri(self):
        tables = tables_for(ACTION_RECOMPRESS, 4)
        self.assert_passed(ethernet(ethertype=0x0800) + bytes(50), tables)
        self.assert_passed(ecpri(section(1, 1), message_type=2), tables)
        self.assert_passed(ethernet()[:13], tables)
        self.assert_passed(ethernet() + b'\x10', tables)
        self.assert_passed(ethernet(vlan=True)[:18] + b'\x10', tables)

    def test_second_tag_is_not_ecpri(self):
        frame = ethernet(vlan=True, ethertype=0x8100) + b'\x20\x07\xAE\xFE' + bytes(40)
        self.assert_passed(frame, tables_for(ACTION_RECOMPRESS, 4))

    def test_flow_action_pass(self):
        frame = ecpri(section(1, 1), concatenated=True, payload_size=4000)
        self.assert_passed(frame, tables_for(ACTION_PASS))
        self.assert_passed(frame, tables_for(ACTION_SPARE))

    def test_short_untransformed_frame_is_not_padded(self):
        self.assert_passed(ethernet(ethertype=0x0800) + bytes(4), Tables())

    def test_oversize(self):
        tables = tables_for(ACTION_PASS)
        self.assert_passed(ethernet(ethertype=0x0800) + bytes(8192 - 14), tables)
        result = run(ethernet(ethertype=0x0800) + bytes(8193 - 14), tables)
        self.assertEqual((result.sent, result.cause, result.output), (False, 'oversize', b''))
        result = run(ecpri(bytes(9000)), tables)
        self.assertEqual(result.cause, 'oversize')


class DiscardTest(unittest.TestCase):

    def setUp(self):
        self.entries = [(1, Tables.section_entry(1, METHOD_BFP, 4))]
        self.tables = tables_for(ACTION_RECOMPRESS, 8, entries=self.entries)
        self.body = section(1, 2) + bfp_prb(0, [1] * 24, 4) * 2

    def cause(self, frame, tables=None):
        result = run(frame, tables or self.tables)
        self.assertFalse(result.sent)
        self.assertEqual(result.output, b'')
        return result.cause

    def test_good_frame(self):
        self.assertTrue(run(ecpri(self.body), self.tables).sent)

    def test_malformed(self):
        beats = output_beats(ecpri(self.body))
        self.assertEqual(len(beats), 2)
        for bad in ([(beats[0][0], ALL_KEEP >> 1)] + beats[1:],
                    beats[:1] + [(beats[1][0], 0)],
                    beats[:1] + [(beats[1][0], 0b1011)],
                    beats[:1] + [(beats[1][0], 0xFE)]):
            self.assertEqual(process_frame(bad, self.tables).cause, 'malformed')
        self.assertEqual(process_frame([(bytes(32), 0x0F0)], self.tables).cause, 'malformed')

    def test_truncated(self):
        frame = ecpri(self.body)
        self.assertEqual(self.cause(frame[:19]), 'truncated')
        self.assertEqual(self.cause(frame[:-1]), 'truncated')
        self.assertEqual(self.cause(ecpri(self.body, vlan=True)[:23]), 'truncated')

    def test_no_flow(self):
        self.assertEqual(self.cause(ecpri(self.body, flow_index=6)), 'no_flow')

    def test_concatenated(self):
        self.assertEqual(self.cause(ecpri(self.body, concatenated=True)), 'concatenated')

    def test_overrun(self):
        self.assertEqual(self.cause(ecpri(b'', payload_size=7)), 'overrun')
        self.assertEqual(self.cause(ecpri(self.body + b'\x00\x10', padding=bytes(10))), 'overrun')
        self.assertEqual(self.cause(ecpri(self.body[:-1], padding=b'\x00')), 'overrun')
        dynamic = tables_for(ACTION_RECOMPRESS, 8, dynamic=True)
        body = section(1, 1, comp_header=0x41) + bfp_prb(0, [1] * 24, 4)
        self.assertTrue(run(ecpri(body), dynamic).sent)
        self.assertEqual(self.cause(ecpri(body + section(2, 0)), dynamic), 'overrun')

    def test_section_invalid(self):
        body = self.body + section(2, 1) + bfp_prb(0, [1] * 24, 4)
        self.assertEqual(self.cause(ecpri(body)), 'section_invalid')

    def test_method(self):
        tables = tables_for(ACTION_RECOMPRESS, 8, entries=[(1, Tables.section_entry(1, 2, 4))])
        self.assertEqual(self.cause(ecpri(self.body), tables), 'method')
        dynamic = tables_for(ACTION_RECOMPRESS, 8, dynamic=True)
        body = section(1, 1, comp_header=0x4F) + bfp_prb(0, [1] * 24, 4)
        self.assertEqual(self.cause(ecpri(body), dynamic), 'method')

    def test_order_of_causes(self):
        beats = output_beats(ecpri(self.body, ethertype=0x0800))
        beats[-1] = (beats[-1][0], 0b101)
        self.assertEqual(process_frame(beats, self.tables).cause, 'malformed')

        self.assertEqual(self.cause(ecpri(self.body, flow_index=6)[:-1]), 'truncated')
        self.assertEqual(self.cause(ecpri(self.body, flow_index=6, concatenated=True)), 'no_flow')
        self.assertEqual(self.cause(ecpri(b'', concatenated=True, payload_size=2)), 'concatenated')
        invalid_then_method = section(2, 1) + section(1, 1)
        tables = tables_for(ACTION_RECOMPRESS, 8, entries=[(1, Tables.section_entry(1, 5, 4))])
        self.assertEqual(self.cause(ecpri(invalid_then_method), tables), 'section_invalid')
        overrun_in_big_frame = section(1, 255) + bfp_prb(0, [1] * 24, 16) * 255
        tables = tables_for(ACTION_EXPAND, entries=[(1, Tables.section_entry(1, METHOD_BFP, 16))])
        self.assertEqual(self.cause(ecpri(overrun_in_big_frame[:-1], padding=b'\x00'), tables),
                         'overrun')
        self.assertEqual(self.cause(ecpri(overrun_in_big_frame), tables), 'oversize')

    def test_length_counter_saturates(self):
        tables = tables_for(ACTION_EXPAND, entries=self.entries)
        frame = ecpri(self.body, vlan=True, payload_size=65535, padding=bytes(65600))
        self.assertEqual(self.cause(frame, tables), 'truncated')
        self.assertEqual(self.cause(ethernet(ethertype=0x0800) + bytes(70000)), 'oversize')


class ServiceTagTest(unittest.TestCase):

    def setUp(self):
        self.generator = random.Random(4)
        self.tables = tables_for(ACTION_RECOMPRESS, 8, entries=[(1, Tables.section_entry(1, METHOD_BFP, 4))])
        self.body = section(1, 2) + bfp_prb(0, [1] * 24, 4) * 2

    def frame(self, body=None, tag=ETHERTYPE_STAG, **fields):
        return ecpri(self.body if body is None else body, vlan=True, tag=tag, **fields)

    def assert_passed(self, frame, tables=None):
        result = run(frame, tables or self.tables)
        self.assertEqual((result.sent, result.passed, result.cause), (True, True, None))
        self.assertEqual(result.output, frame)

    def cause(self, frame, tables=None):
        result = run(frame, tables or self.tables)
        self.assertFalse(result.sent)
        self.assertEqual(result.output, b'')
        return result.cause

    def test_transformed_as_behind_a_vlan_tag(self):
        values = [random_values(self.generator) for _ in range(3)]
        prbs = b''.join(expand(prb) for prb in values)
        override = [(1, Tables.section_entry(1, METHOD_NONE, 16, True, 5))]
        cases = [(section(1, 3) + prbs, tables_for(action, 9, entries=override))
                 for action in (ACTION_EXPAND, ACTION_RECOMPRESS)]
        cases += [(section(2, 3, comp_header=0x00) + prbs, tables_for(action, 11, dynamic=True))
                  for action in (ACTION_EXPAND, ACTION_RECOMPRESS)]
        for body, tables in cases:
            tagged = run(ecpri(body, vlan=True), tables)
            result = run(self.frame(body), tables)
            self.assertEqual((result.sent, result.passed, result.cause), (True, False, None))
            self.assertEqual(result.output[12:14], b'\x88\xA8')
            self.assertEqual(result.output[:12] + result.output[14:], tagged.output[:12] + tagged.output[14:])
            self.assertEqual((result.sections, result.prbs), (1, 3))

    def test_tagged_offsets(self):
        mantissas = list(range(24))
        body = section(1, 2) + bfp_prb(0, mantissas, 5) * 2
        tables = tables_for(ACTION_RECOMPRESS, 8, entries=[(1, Tables.section_entry(1, METHOD_BFP, 5))])
        result = run(self.frame(body), tables)
        self.assertEqual(len(result.output), 30 + 4 + 2 * 25)
        self.assertEqual(result.output[:20], self.frame(body)[:20])
        self.assertEqual(result.output[20:22], (8 + 4 + 2 * 25).to_bytes(2, 'big'))
        self.assertEqual(result.output[22:34], self.frame(body)[22:34])
        widened = [(field - 32 if field >= 16 else field) & 0xFF for field in mantissas]
        self.assertEqual(result.output[34:59], bfp_prb(0, widened, 8))

    def test_padding_to_60(self):
        body = section(1, 1) + bfp_prb(0, [1] * 24, 1)
        tables = tables_for(ACTION_RECOMPRESS, 1, entries=[(1, Tables.section_entry(1, METHOD_BFP, 1))])
        frame = self.frame(body, padding=b'\xEE' * 25)
        result = run(frame, tables)
        self.assertEqual(len(result.output), 60)
        self.assertEqual(result.output[:20] + result.output[22:38], frame[:20] + frame[22:38])
        self.assertEqual(result.output[20:22], (8 + 4 + 4).to_bytes(2, 'big'))
        self.assertEqual(result.output[38:], bytes(22))

        empty = run(self.frame(b''), tables)
        self.assertEqual((empty.sent, empty.sections, len(empty.output)), (True, 0, 60))
        self.assertEqual(empty.output[:30], self.frame(b''))

    def test_flow_action_pass(self):
        frame = self.frame(concatenated=True, payload_size=4000)
        self.assert_passed(frame, tables_for(ACTION_PASS))
        self.assert_passed(frame, tables_for(ACTION_SPARE))

    def test_not_iq_data(self):
        self.assert_passed(self.frame(message_type=2))
        self.assert_passed(self.frame(ethertype=0x0800))

    def test_length_thresholds(self):
        # under 20 bytes passed through, under 24 truncated even on a pass-through flow
        frame = self.frame()
        passing = tables_for(ACTION_PASS)
        for length in (14, 16, 18, 19):
            self.assert_passed(frame[:length])
        for length in (20, 23):
            self.assertEqual(self.cause(frame[:length]), 'truncated')
            self.assertEqual(self.cause(frame[:length], passing), 'truncated')
        self.assertEqual(self.cause(frame[:24]), 'truncated')
        self.assert_passed(frame[:24], passing)
        self.assertEqual(self.cause(frame[:40]), 'truncated')
        self.assertEqual(self.cause(frame[:-1]), 'truncated')
        self.assertTrue(run(frame, self.tables).sent)

    def test_discards(self):
        self.assertEqual(self.cause(self.frame(flow_index=6)), 'no_flow')
        self.assertEqual(self.cause(self.frame(concatenated=True)), 'concatenated')
        self.assertEqual(self.cause(self.frame(b'', payload_size=7, padding=bytes(10))), 'overrun')
        self.assertEqual(self.cause(self.frame(self.body[:-1], padding=b'\x00')), 'overrun')
        invalid = self.body + section(2, 1) + bfp_prb(0, [1] * 24, 4)
        self.assertEqual(self.cause(self.frame(invalid)), 'section_invalid')
        method = tables_for(ACTION_RECOMPRESS, 8, entries=[(1, Tables.section_entry(1, 2, 4))])
        self.assertEqual(self.cause(self.frame(), method), 'method')

        dynamic = tables_for(ACTION_RECOMPRESS, 8, dynamic=True)
        body = section(1, 1, comp_header=0x41) + bfp_prb(0, [1] * 24, 4)
        self.assertTrue(run(self.frame(body), dynamic).sent)
        self.assertEqual(self.cause(self.frame(body + section(2, 0)), dynamic), 'overrun')
        body = section(1, 1, comp_header=0x4F) + bfp_prb(0, [1] * 24, 4)
        self.assertEqual(self.cause(self.frame(body), dynamic), 'method')

    def test_oversize(self):
        # the tag makes an expanded frame of exactly 8,192 bytes 4 bytes too long
        body = section(1, 170, comp_header=0x91) + bfp_prb(0, [1] * 24, 9) * 170
        tables = tables_for(ACTION_EXPAND, dynamic=True)
        self.assertEqual(len(run(ecpri(body), tables).output), 8192)
        self.assertEqual(self.cause(self.frame(body), tables), 'oversize')
        passing = tables_for(ACTION_PASS)
        self.assert_passed(self.frame(bytes(8192 - 30)), passing)
        self.assertEqual(self.cause(self.frame(bytes(8193 - 30)), passing), 'oversize')

    def test_second_tag_is_not_ecpri(self):
        message = ecpri(self.body)[12:]
        for outer, inner in ((ETHERTYPE_STAG, ETHERTYPE_VLAN), (ETHERTYPE_VLAN, ETHERTYPE_STAG),
                             (ETHERTYPE_STAG, ETHERTYPE_STAG), (ETHERTYPE_VLAN, ETHERTYPE_VLAN)):
            frame = ethernet(True, inner, outer) + b'\x00\x07' + message
            self.assertEqual(frame[20:22], b'\xAE\xFE')
            self.assert_passed(frame)

    def test_near_misses_are_untagged(self):
        for ethertype in (0x88A9, 0x8800, 0x9100, 0x08A8):
            self.assert_passed(self.frame(tag=ethertype))
        self.assert_passed(self.frame()[:12] + b'\x88\xA8' + bytes(50))

    def test_ethertype_bits_behind_the_tag(self):
        # one bit of 0xAEFE flipped where the two tags differ
        for tag in (ETHERTYPE_STAG, ETHERTYPE_VLAN):
            result = run(self.frame(tag=tag), self.tables)
            self.assertEqual((result.sent, result.passed), (True, False))
            for ethertype in (0xA6FE, 0xAFFE, 0xAE7E, 0xAEDE, 0xAEF6):
                flipped = ethertype ^ 0xAEFE
                self.assertEqual(flipped & (ETHERTYPE_STAG ^ ETHERTYPE_VLAN), flipped)
                self.assertEqual(bin(flipped).count('1'), 1)
                self.assert_passed(self.frame(tag=tag, ethertype=ethertype))


class BeatsAndCountersTest(unittest.TestCase):

    def test_output_beats(self):
        beats = output_beats(bytes(range(70)))
        self.assertEqual([keep for _, keep in beats], [ALL_KEEP, ALL_KEEP, 0x3F])
        self.assertEqual(beats[2][0], bytes(range(64, 70)) + bytes(26))
        self.assertEqual(output_beats(bytes(64))[-1][1], ALL_KEEP)
        self.assertEqual(output_beats(b''), [])

    def test_cause_order_and_addresses(self):
        self.assertEqual(CAUSES, ('malformed', 'truncated', 'no_flow', 'concatenated', 'overrun',
                                  'section_invalid', 'method', 'oversize'))
        counters = Counters()
        self.assertEqual(sorted(counters.registers()),
                         [0x2010, 0x2014, 0x2018, 0x201C, 0x2020, 0x2024]
                         + [0x2030 + 4 * k for k in range(8)])

    def test_counting(self):
        entries = [(1, Tables.section_entry(1, METHOD_BFP, 16))]
        tables = tables_for(ACTION_RECOMPRESS, 1, entries=entries)
        counters = Counters()
        prb = bfp_prb(0, [1] + [0] * 23, 16)
        counters.add(run(ecpri(section(1, 2) + prb * 2 + section(1, 0)), tables))
        counters.add(run(ethernet(ethertype=0x0800) + bytes(50), tables))
        counters.add(run(ecpri(section(1, 2) + prb * 2, flow_index=9), tables))
        counters.add(run(ecpri(section(1, 2) + prb * 2, concatenated=True), tables))
        counters.add(run(ethernet(ethertype=0x0800) + bytes(9000), tables))
        counters.add(process_frame([(bytes(32), 0x7FFFFFFF), (bytes(32), 1)], tables))
        registers = counters.registers()
        self.assertEqual([registers[address] for address in range(0x2010, 0x2028, 4)], [6, 2, 1, 2, 2, 2])
        self.assertEqual([registers[0x2030 + 4 * k] for k in range(8)], [1, 0, 1, 1, 0, 0, 0, 1])

    def test_counters_wrap(self):
        counters = Counters()
        counters.frames_in = 0xFFFFFFFF
        counters.prbs = 0xFFFFFFFE
        entries = [(1, Tables.section_entry(1, METHOD_BFP, 4))]
        counters.add(run(ecpri(section(1, 3) + bfp_prb(0, [0] * 24, 4) * 3),
                         tables_for(ACTION_RECOMPRESS, 4, entries=entries)))
        self.assertEqual((counters.frames_in, counters.prbs), (0, 1))
        counters.clear()
        self.assertEqual(set(counters.registers().values()), {0})


if __name__ == '__main__':
    unittest.main()
