#include "dba_model.hpp"

#include <gtest/gtest.h>

#include <random>
#include <vector>

namespace dba {
namespace {

const std::vector<uint8_t> kCheckBytes = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};

// bit-serial forms of the two polynomials, for comparison with the model
uint8_t serial_crc8(const std::vector<uint8_t> &bytes)
{
    uint8_t crc = 0;
    for (uint8_t byte : bytes) {
        crc ^= byte;
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc & 0x80) ? uint8_t((crc << 1) ^ 0x07) : uint8_t(crc << 1);
    }
    return crc;
}

uint32_t serial_crc32(const std::vector<uint8_t> &bytes)
{
    uint32_t crc = 0xFFFFFFFF;
    for (uint8_t byte : bytes) {
        crc ^= uint32_t(byte) << 24;
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc & 0x80000000u) ? (crc << 1) ^ 0x04C11DB7u : crc << 1;
    }
    return crc;
}

std::vector<uint8_t> big_endian(const std::vector<uint64_t> &payloads)
{
    std::vector<uint8_t> bytes;
    for (uint64_t payload : payloads)
        for (int shift = 56; shift >= 0; shift -= 8)
            bytes.push_back(uint8_t(payload >> shift));
    return bytes;
}

TEST(Crc, Crc8CheckValue)
{
    EXPECT_EQ(crc8(kCheckBytes.data(), kCheckBytes.size()), 0xF4);
    EXPECT_EQ(serial_crc8(kCheckBytes), 0xF4);
}

TEST(Crc, Crc32Mpeg2CheckValue)
{
    EXPECT_EQ(crc32_mpeg2(kCheckBytes.data(), kCheckBytes.size()), 0x0376E6E7u);
    EXPECT_EQ(serial_crc32(kCheckBytes), 0x0376E6E7u);
}

TEST(Crc, EmptyInputGivesInitialValue)
{
    EXPECT_EQ(crc8(kCheckBytes.data(), 0), 0x00);
    EXPECT_EQ(crc32_mpeg2(kCheckBytes.data(), 0), 0xFFFFFFFFu);
}

TEST(Crc, RandomInputsMatchSerialForm)
{
    std::mt19937 rng(7);
    for (int trial = 0; trial < 200; ++trial) {
        std::vector<uint8_t> bytes(rng() % 40);
        for (uint8_t &byte : bytes)
            byte = uint8_t(rng());
        EXPECT_EQ(crc8(bytes.data(), bytes.size()), serial_crc8(bytes));
        EXPECT_EQ(crc32_mpeg2(bytes.data(), bytes.size()), serial_crc32(bytes));
    }
}

// link word layout

TEST(LinkWord, IdleWordIsAllZero)
{
    // CRC-8 of nine zero bytes with initial value 0 is 0
    LinkWord word = make_word(WordType::idle, 0, 0);
    EXPECT_EQ(word.hi, 0);
    EXPECT_EQ(word.lo, 0u);
    EXPECT_TRUE(word_crc_ok(word));
}

TEST(LinkWord, GrantWordFields)
{
    // type 9 and seq 5 give the byte 0x95; the CRC covers 0x95 and the eight
    // payload bytes, 0x5D for this payload
    const uint64_t payload = 0x048E80A000080028ull;
    LinkWord word = make_word(WordType::grant, 5, payload);
    EXPECT_EQ(word.hi, 0x9504);
    EXPECT_EQ(word.lo, 0x8E80A0000800285Dull);
    EXPECT_EQ(serial_crc8({0x95, 0x04, 0x8E, 0x80, 0xA0, 0x00, 0x08, 0x00, 0x28}), 0x5D);
    EXPECT_EQ(word_type(word), WordType::grant);
    EXPECT_EQ(word_seq(word), 5);
    EXPECT_EQ(word_payload(word), payload);
    EXPECT_TRUE(word_crc_ok(word));
}

TEST(LinkWord, TrainingWord)
{
    EXPECT_EQ(kTrainingPayload, 0xB4D2E1C3A5960F78ull);
    LinkWord word = make_word(WordType::training, 0, kTrainingPayload);
    EXPECT_EQ(word.hi, 0x10B4);
    EXPECT_EQ(word.lo, 0xD2E1C3A5960F7832ull);
    EXPECT_TRUE(word_crc_ok(word));
}

TEST(LinkWord, EveryTypeAndSeqRoundTrips)
{
    const WordType types[] = {WordType::idle, WordType::training, WordType::status,
                              WordType::report, WordType::marker, WordType::map_header,
                              WordType::grant, WordType::map_trailer};
    std::mt19937_64 rng(11);
    for (WordType type : types) {
        for (int seq = 0; seq < 16; ++seq) {
            uint64_t payload = rng();
            LinkWord word = make_word(type, uint8_t(seq), payload);
            EXPECT_EQ(word.hi >> 12, unsigned(type));
            EXPECT_EQ((word.hi >> 8) & 0xF, unsigned(seq));
            EXPECT_EQ(word.hi & 0xFF, payload >> 56);
            EXPECT_EQ(word.lo >> 8, payload & 0x00FFFFFFFFFFFFFFull);
            std::vector<uint8_t> covered = big_endian({payload});
            covered.insert(covered.begin(), uint8_t((unsigned(type) << 4) | seq));
            EXPECT_EQ(word.lo & 0xFF, serial_crc8(covered));
            EXPECT_EQ(word_type(word), type);
            EXPECT_EQ(word_seq(word), seq);
            EXPECT_EQ(word_payload(word), payload);
        }
    }
}

TEST(LinkWord, EverySingleBitErrorIsCaught)
{
    LinkWord good = make_word(WordType::report, 9, 0x5A5A00000000F00Dull);
    ASSERT_TRUE(word_crc_ok(good));
    for (int bit = 0; bit < 80; ++bit) {
        LinkWord bad = good;
        if (bit >= 64)
            bad.hi ^= uint16_t(1u << (bit - 64));
        else
            bad.lo ^= 1ull << bit;
        EXPECT_FALSE(word_crc_ok(bad)) << "bit " << bit;
    }
}

// beats and lanes

TEST(Beats, BeatZeroCarriesTheTopBits)
{
    LinkWord word{0xABCD, 0x0123456789ABCDEFull};
    std::array<uint16_t, 5> beats = word_beats(word);
    EXPECT_EQ(beats[0], 0xABCD);
    EXPECT_EQ(beats[1], 0x0123);
    EXPECT_EQ(beats[2], 0x4567);
    EXPECT_EQ(beats[3], 0x89AB);
    EXPECT_EQ(beats[4], 0xCDEF);
    EXPECT_EQ(beats_word(beats), word);
}

TEST(Beats, LanesCarryNibbles)
{
    // lane l of beat b is bits 4l+3..4l, so lane 3 of beat 0 is the type
    // and lane 2 of beat 0 is seq
    LinkWord word = make_word(WordType::map_trailer, 0xC, 0x0123456789ABCDEFull);
    std::array<uint16_t, 5> beats = word_beats(word);
    EXPECT_EQ((beats[0] >> 12) & 0xF, 0xA);
    EXPECT_EQ((beats[0] >> 8) & 0xF, 0xC);
    EXPECT_EQ((beats[0] >> 4) & 0xF, 0x0);
    EXPECT_EQ(beats[0] & 0xF, 0x1);
    EXPECT_EQ(beats[1], 0x2345);
    EXPECT_EQ(beats[4] & 0xFF, word.lo & 0xFF);
    EXPECT_EQ(beats[4] >> 8, 0xEF);

    // lane streams, most significant bit of each nibble first in time
    for (int lane = 0; lane < 4; ++lane) {
        uint32_t stream = 0;
        for (int beat = 0; beat < 5; ++beat)
            stream = (stream << 4) | ((beats[beat] >> (4 * lane)) & 0xF);
        uint32_t expected = 0;
        for (int beat = 0; beat < 5; ++beat) {
            int top = 79 - 16 * beat;
            int low_bit = top - 15 + 4 * lane;
            uint64_t nibble = low_bit >= 64 ? (word.hi >> (low_bit - 64)) & 0xF
                                            : (word.lo >> low_bit) & 0xF;
            expected = (expected << 4) | uint32_t(nibble);
        }
        EXPECT_EQ(stream, expected) << "lane " << lane;
    }
}

TEST(Beats, LaneBitsFollowTheBeats)
{
    // lane 3 carries bits 79:76, 63:60, 47:44, 31:28, 15:12, first in time at bit 19
    LinkWord word{0xABCD, 0x0123456789ABCDEFull};
    EXPECT_EQ(word_lane_bits(word, 3), 0xA048Cu);
    EXPECT_EQ(word_lane_bits(word, 2), 0xB159Du);
    EXPECT_EQ(word_lane_bits(word, 1), 0xC26AEu);
    EXPECT_EQ(word_lane_bits(word, 0), 0xD37BFu);
    std::array<uint32_t, 4> lanes{};
    for (int lane = 0; lane < 4; ++lane)
        lanes[lane] = word_lane_bits(word, lane);
    EXPECT_EQ(lanes_word(lanes), word);

    std::mt19937_64 rng(5);
    for (int trial = 0; trial < 200; ++trial) {
        LinkWord random_word{uint16_t(rng()), rng()};
        std::array<uint16_t, 5> beats = word_beats(random_word);
        for (int lane = 0; lane < 4; ++lane) {
            uint32_t expected = 0;
            for (int beat = 0; beat < 5; ++beat)
                expected = (expected << 4) | ((beats[beat] >> (4 * lane)) & 0xF);
            lanes[lane] = word_lane_bits(random_word, lane);
            EXPECT_EQ(lanes[lane], expected);
        }
        EXPECT_EQ(lanes_word(lanes), random_word);
    }
}

TEST(Beats, RandomWordsRoundTrip)
{
    std::mt19937_64 rng(3);
    for (int trial = 0; trial < 500; ++trial) {
        LinkWord word{uint16_t(rng()), rng()};
        EXPECT_EQ(beats_word(word_beats(word)), word);
    }
}

// payloads toward the processor

TEST(Payload, Report)
{
    EXPECT_EQ(pack_report(3, 0, 0, 0), 0xC000000000000000ull);
    EXPECT_EQ(pack_report(0, 3, 0, 0), 0x3000000000000000ull);
    EXPECT_EQ(pack_report(0, 0, 511, 0), 0x0FF8000000000000ull);
    EXPECT_EQ(pack_report(0, 0, 0, 0xFFFFFF), 0x0000000000FFFFFFull);
    EXPECT_EQ(pack_report(1, 2, 0x155, 0xA5A5A5), 0x6AA8000000A5A5A5ull);
    for (int bit = 0; bit < 9; ++bit)
        EXPECT_EQ(pack_report(0, 0, uint16_t(1u << bit), 0), 1ull << (51 + bit));
    for (int bit = 0; bit < 24; ++bit)
        EXPECT_EQ(pack_report(0, 0, 0, 1u << bit), 1ull << bit);
}

TEST(Payload, Marker)
{
    EXPECT_EQ(pack_marker(3, 0), 0xC000000000000000ull);
    EXPECT_EQ(pack_marker(0, 0xFFFFFFFFu), 0x00000000FFFFFFFFull);
    EXPECT_EQ(pack_marker(2, 0x12345678), 0x8000000012345678ull);
}

TEST(Payload, Status)
{
    EXPECT_EQ(pack_status(true), 1ull);
    EXPECT_EQ(pack_status(false), 0ull);
}

// payloads toward the MAC

TEST(Payload, MapHeader)
{
    EXPECT_EQ(pack_map_header(3, Mode::dynamic, 0, 0), 0xC000000000000000ull);
    EXPECT_EQ(pack_map_header(0, Mode::static_host, 0, 0), 0x1000000000000000ull);
    EXPECT_EQ(pack_map_header(0, Mode::static_loss, 0, 0), 0x2000000000000000ull);
    EXPECT_EQ(pack_map_header(0, Mode::dynamic, 0xFFFF, 0), 0x0FFFF00000000000ull);
    EXPECT_EQ(pack_map_header(0, Mode::dynamic, 0, 0xFFFFFFFFu), 0x00000000FFFFFFFFull);
    EXPECT_EQ(pack_map_header(2, Mode::dynamic, 0x1234, 0xDEADBEEF), 0x81234000DEADBEEFull);
}

Grant make_grant(uint16_t slot, uint16_t alloc_id, uint8_t profile, bool report_request,
                 bool poll, uint16_t start, uint16_t size)
{
    Grant g;
    g.slot = slot;
    g.alloc_id = alloc_id;
    g.burst_profile = profile;
    g.report_request = report_request;
    g.poll = poll;
    g.start = start;
    g.size = size;
    g.g1 = size;
    return g;
}

TEST(Payload, GrantRecordFields)
{
    EXPECT_EQ(pack_grant(make_grant(0, 0x3FFF, 0, false, false, 0, 0)), 0xFFFC000000000000ull);
    EXPECT_EQ(pack_grant(make_grant(0, 0, 3, false, false, 0, 0)), 0x0003000000000000ull);
    EXPECT_EQ(pack_grant(make_grant(0, 0, 0, true, false, 0, 0)), 0x0000800000000000ull);
    EXPECT_EQ(pack_grant(make_grant(0, 0, 0, false, true, 0, 0)), 0x0000400000000000ull);
    EXPECT_EQ(pack_grant(make_grant(511, 0, 0, false, false, 0, 0)), 0x00003FE000000000ull);
    EXPECT_EQ(pack_grant(make_grant(0, 0, 0, false, false, 0xFFFF, 0)), 0x00000000FFFF0000ull);
    EXPECT_EQ(pack_grant(make_grant(0, 0, 0, false, false, 0, 0xFFFF)), 0x000000000000FFFFull);
    // bits 36:32 stay zero with every field full
    EXPECT_EQ(pack_grant(make_grant(511, 0x3FFF, 3, true, true, 0xFFFF, 0xFFFF)),
              0xFFFFFFE0FFFFFFFFull);
}

TEST(Payload, GrantRecordIgnoresLaneFields)
{
    Grant g = make_grant(5, 0x123, 2, true, false, 8, 40);
    g.g1 = 10;
    g.g2 = 20;
    g.g3 = 10;
    g.first_of_onu = true;
    EXPECT_EQ(pack_grant(g), 0x048E80A000080028ull);
    g.first_of_onu = false;
    g.g1 = 40;
    g.g2 = 0;
    g.g3 = 0;
    EXPECT_EQ(pack_grant(g), 0x048E80A000080028ull);
}

TEST(Payload, MapTrailer)
{
    EXPECT_EQ(pack_map_trailer(3, 0, 0), 0xC000000000000000ull);
    EXPECT_EQ(pack_map_trailer(0, 512, 0), 0x0000020000000000ull);
    EXPECT_EQ(pack_map_trailer(0, 0, 0xFFFFFFFFu), 0x00000000FFFFFFFFull);
    EXPECT_EQ(pack_map_trailer(1, 7, 0x01020304), 0x4000000701020304ull);
}

TEST(Payload, UnpackReport)
{
    ReportPayload report = unpack_report(0x6AA8000000A5A5A5ull);
    EXPECT_EQ(report, (ReportPayload{1, 2, 0x155, 0xA5A5A5}));
    // reserved bits 50:24 are ignored
    report = unpack_report(0xFFFFFFFFFFFFFFFFull);
    EXPECT_EQ(report, (ReportPayload{3, 3, 511, 0xFFFFFF}));
    for (int bit = 0; bit < 64; ++bit) {
        uint64_t payload = 1ull << bit;
        ReportPayload one = unpack_report(payload);
        uint64_t back = pack_report(one.port, one.window, one.slot, one.demand);
        EXPECT_EQ(back, (bit >= 24 && bit <= 50) ? 0 : payload) << "bit " << bit;
    }
}

TEST(Payload, UnpackMarkerAndStatus)
{
    EXPECT_EQ(marker_port(0x8000000012345678ull), 2);
    EXPECT_EQ(marker_frame(0x8000000012345678ull), 0x12345678u);
    EXPECT_EQ(marker_port(0x3FFFFFFF00000000ull), 0);
    EXPECT_EQ(marker_frame(0x3FFFFFFF00000000ull), 0u);
    EXPECT_TRUE(status_rx_locked(1));
    EXPECT_FALSE(status_rx_locked(0xFFFFFFFFFFFFFFFEull));
}

TEST(Payload, UnpackMapHeaderAndTrailer)
{
    EXPECT_EQ(unpack_map_header(0x81234000DEADBEEFull), (MapHeader{2, 0, 0x1234, 0xDEADBEEF}));
    EXPECT_EQ(unpack_map_header(0x6FFFF00000000000ull), (MapHeader{1, 2, 0xFFFF, 0}));
    EXPECT_EQ(unpack_map_trailer(0x800000020FD90D63ull), (MapTrailer{2, 2, 0x0FD90D63}));
    EXPECT_EQ(unpack_map_trailer(0x0000020000000000ull), (MapTrailer{0, 512, 0}));
}

TEST(Payload, UnpackGrantRecord)
{
    Grant g = unpack_grant(0xFFFFC0C000340001ull);
    EXPECT_EQ(g.alloc_id, 0x3FFF);
    EXPECT_EQ(g.burst_profile, 3);
    EXPECT_TRUE(g.report_request);
    EXPECT_TRUE(g.poll);
    EXPECT_EQ(g.slot, 6);
    EXPECT_EQ(g.start, 52);
    EXPECT_EQ(g.size, 1);
    EXPECT_FALSE(g.first_of_onu);
    EXPECT_EQ(g.g1, 0);
    EXPECT_EQ(g.g2, 0);
    EXPECT_EQ(g.g3, 0);
    for (int bit = 0; bit < 64; ++bit) {
        uint64_t payload = 1ull << bit;
        uint64_t back = pack_grant(unpack_grant(payload));
        EXPECT_EQ(back, (bit >= 32 && bit <= 36) ? 0 : payload) << "bit " << bit;
    }
}

// whole map

TEST(MapPayloads, HeaderRecordsTrailerAndCrc)
{
    MapResult map;
    map.grants.push_back(make_grant(5, 0x123, 2, true, false, 8, 40));
    map.grants.push_back(make_grant(6, 0x3FFF, 3, true, true, 52, 1));
    map.end = 53;
    map.idle = 47;

    std::vector<uint64_t> payloads = map_payloads(2, Mode::dynamic, 0x1234, 0xDEADBEEF, map);
    ASSERT_EQ(payloads.size(), 4u);
    EXPECT_EQ(payloads[0], 0x81234000DEADBEEFull);
    EXPECT_EQ(payloads[1], 0x048E80A000080028ull);
    EXPECT_EQ(payloads[2], 0xFFFFC0C000340001ull);

    // CRC-32/MPEG-2 over the 24 payload bytes, most significant byte first
    uint32_t crc = serial_crc32(big_endian({payloads[0], payloads[1], payloads[2]}));
    EXPECT_EQ(crc, 0x0FD90D63u);
    EXPECT_EQ(payloads[3], 0x800000020FD90D63ull);
}

TEST(MapPayloads, EmptyStaticMap)
{
    MapResult map;
    std::vector<uint64_t> payloads = map_payloads(1, Mode::static_loss, 0xFFFF, 0, map);
    ASSERT_EQ(payloads.size(), 2u);
    EXPECT_EQ(payloads[0], 0x6FFFF00000000000ull);
    EXPECT_EQ(serial_crc32(big_endian({payloads[0]})), 0x7DA39D03u);
    EXPECT_EQ(payloads[1], 0x400000007DA39D03ull);
}

TEST(MapPayloads, FullMapCountsAllRecords)
{
    MapResult map;
    for (int slot = 0; slot < kSlots; ++slot)
        map.grants.push_back(make_grant(uint16_t(slot), uint16_t(slot * 7), uint8_t(slot & 3),
                                        true, false, uint16_t(slot * 2), 1));
    std::vector<uint64_t> payloads = map_payloads(0, Mode::dynamic, 1, 99, map);
    ASSERT_EQ(payloads.size(), size_t(kSlots + 2));
    uint64_t trailer = payloads.back();
    EXPECT_EQ((trailer >> 32) & 0x3FF, 512u);
    EXPECT_EQ(trailer >> 62, 0u);
    EXPECT_EQ((trailer >> 42) & 0xFFFFF, 0u);
    std::vector<uint64_t> covered(payloads.begin(), payloads.end() - 1);
    EXPECT_EQ(uint32_t(trailer), serial_crc32(big_endian(covered)));
    for (int slot = 0; slot < kSlots; ++slot)
        EXPECT_EQ(payloads[1 + slot], pack_grant(map.grants[slot]));
}

// table words

TEST(TableWord, IdFields)
{
    IdWord id;
    id.alloc_id = 0x3FFF;
    EXPECT_EQ(pack_id(id), 0x00003FFFu);
    id = IdWord{};
    id.onu_id = 0x3FF;
    EXPECT_EQ(pack_id(id), 0x00FFC000u);
    id = IdWord{};
    id.first = true;
    EXPECT_EQ(pack_id(id), 0x01000000u);
    id = IdWord{};
    id.valid = true;
    EXPECT_EQ(pack_id(id), 0x02000000u);
    id = IdWord{};
    id.burst_profile = 3;
    EXPECT_EQ(pack_id(id), 0x0C000000u);

    IdWord all = unpack_id(0x0FFFFFFFu);
    EXPECT_EQ(all.alloc_id, 0x3FFF);
    EXPECT_EQ(all.onu_id, 0x3FF);
    EXPECT_TRUE(all.first);
    EXPECT_TRUE(all.valid);
    EXPECT_EQ(all.burst_profile, 3);
    EXPECT_EQ(pack_id(all), 0x0FFFFFFFu);

    IdWord sample = unpack_id(0x0A8D1234u);
    EXPECT_EQ(sample.alloc_id, 0x1234);
    EXPECT_EQ(sample.onu_id, 0x234);
    EXPECT_FALSE(sample.first);
    EXPECT_TRUE(sample.valid);
    EXPECT_EQ(sample.burst_profile, 2);
}

TEST(TableWord, SlaFields)
{
    SlaWord sla;
    sla.f = 0x3FFFF;
    EXPECT_EQ(pack_sla(sla), 0x000000000003FFFFull);
    sla = SlaWord{};
    sla.a = 0x3FFFF;
    EXPECT_EQ(pack_sla(sla), 0x0000000FFFFC0000ull);
    sla = SlaWord{};
    sla.m = 0x3FFFF;
    EXPECT_EQ(pack_sla(sla), 0x003FFFF000000000ull);
    sla = SlaWord{};
    sla.w = 0xFF;
    EXPECT_EQ(pack_sla(sla), 0x3FC0000000000000ull);
    sla = SlaWord{};
    sla.na = true;
    EXPECT_EQ(pack_sla(sla), 0x4000000000000000ull);
    sla = SlaWord{};
    sla.lb = true;
    EXPECT_EQ(pack_sla(sla), 0x8000000000000000ull);

    SlaWord all = unpack_sla(0xFFFFFFFFFFFFFFFFull);
    EXPECT_EQ(all.f, 0x3FFFFu);
    EXPECT_EQ(all.a, 0x3FFFFu);
    EXPECT_EQ(all.m, 0x3FFFFu);
    EXPECT_EQ(all.w, 0xFF);
    EXPECT_TRUE(all.na);
    EXPECT_TRUE(all.lb);
    EXPECT_EQ(pack_sla(all), 0xFFFFFFFFFFFFFFFFull);

    // F 15, A 60, M 155519, w 200, na
    SlaWord sample = unpack_sla(0x7225F7F000F0000Full);
    EXPECT_EQ(sample.f, 15u);
    EXPECT_EQ(sample.a, 60u);
    EXPECT_EQ(sample.m, 155519u);
    EXPECT_EQ(sample.w, 200);
    EXPECT_TRUE(sample.na);
    EXPECT_FALSE(sample.lb);
    EXPECT_EQ(pack_sla(sample), 0x7225F7F000F0000Full);
}

TEST(TableWord, ContextFields)
{
    Context context;
    context.frac_f = 3;
    EXPECT_EQ(pack_context(context), 0x3ull);
    context = Context{};
    context.frac_a = 3;
    EXPECT_EQ(pack_context(context), 0xCull);
    context = Context{};
    context.frac_m = 3;
    EXPECT_EQ(pack_context(context), 0x30ull);
    context = Context{};
    context.poll_age = 0xFF;
    EXPECT_EQ(pack_context(context), 0x3FC0ull);
    context = Context{};
    context.last_grant = 0xFFFF;
    EXPECT_EQ(pack_context(context), 0xFFFF0000ull);
    context = Context{};
    context.bucket = 0xFFFFF;
    EXPECT_EQ(pack_context(context), 0xFFFFF00000000000ull);

    // deepest bucket the engine writes, 64 x 255 words
    context.bucket = 16320;
    EXPECT_EQ(pack_context(context), 0x03FC000000000000ull);

    // reserved bits are not fields, the bucket keeps all 20 bits as stored
    Context all = unpack_context(0xFFFFFFFFFFFFFFFFull);
    EXPECT_EQ(all.frac_f, 3);
    EXPECT_EQ(all.frac_a, 3);
    EXPECT_EQ(all.frac_m, 3);
    EXPECT_EQ(all.poll_age, 255);
    EXPECT_EQ(all.last_grant, 0xFFFF);
    EXPECT_EQ(all.bucket, 0xFFFFFu);
    EXPECT_EQ(pack_context(all), 0xFFFFF000FFFF3FFFull);

    Context sample = unpack_context(0x0000000098769B1Bull);
    EXPECT_EQ(sample.frac_f, 3);
    EXPECT_EQ(sample.frac_a, 2);
    EXPECT_EQ(sample.frac_m, 1);
    EXPECT_EQ(sample.poll_age, 0x6C);
    EXPECT_EQ(sample.last_grant, 0x9876);
    EXPECT_EQ(sample.bucket, 0u);
}

TEST(TableWord, WalkingOnesLandInOneField)
{
    for (int bit = 0; bit < 28; ++bit) {
        uint32_t bits = 1u << bit;
        EXPECT_EQ(pack_id(unpack_id(bits)), bits) << "ID bit " << bit;
    }
    for (int bit = 0; bit < 64; ++bit) {
        uint64_t bits = 1ull << bit;
        EXPECT_EQ(pack_sla(unpack_sla(bits)), bits) << "SLA bit " << bit;
    }
    for (int bit = 0; bit < 64; ++bit) {
        uint64_t bits = 1ull << bit;
        bool reserved = bit == 14 || bit == 15 || (bit >= 32 && bit < 44);
        uint64_t expected = reserved ? 0 : bits;
        EXPECT_EQ(pack_context(unpack_context(bits)), expected) << "context bit " << bit;
    }
    for (int bit = 0; bit < 25; ++bit) {
        uint32_t bits = 1u << bit;
        EXPECT_EQ(pack_report_row(unpack_report_row(bits)), bits) << "report row bit " << bit;
    }
}

TEST(TableWord, ReportRow)
{
    EXPECT_EQ(pack_report_row(Report{false, 0xFFFFFF}), 0x00FFFFFFu);
    EXPECT_EQ(pack_report_row(Report{true, 0}), 0x01000000u);
    EXPECT_EQ(pack_report_row(Report{true, 0x123456}), 0x01123456u);
    Report row = unpack_report_row(0x1FFFFFFFu);
    EXPECT_TRUE(row.present);
    EXPECT_EQ(row.demand, 0xFFFFFFu);
    row = unpack_report_row(0x00ABCDEFu);
    EXPECT_FALSE(row.present);
    EXPECT_EQ(row.demand, 0xABCDEFu);
}

}
}
