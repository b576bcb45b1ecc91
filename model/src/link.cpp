#include "dba_model.hpp"

namespace dba {

namespace {

std::array<uint8_t, 9> crc_bytes(uint16_t hi, uint64_t lo) {
    std::array<uint8_t, 9> bytes{};
    bytes[0] = static_cast<uint8_t>(hi >> 8);
    bytes[1] = static_cast<uint8_t>(hi);
    for (int i = 0; i < 7; ++i) bytes[2 + i] = static_cast<uint8_t>(lo >> (56 - 8 * i));
    return bytes;
}

uint64_t field(uint64_t value, int low, int width) {
    return (value & ((uint64_t{1} << width) - 1)) << low;
}

uint64_t extract(uint64_t payload, int low, int width) {
    return (payload >> low) & ((uint64_t{1} << width) - 1);
}

}

uint8_t crc8(const uint8_t *data, size_t length) {
    uint8_t crc = 0;
    for (size_t i = 0; i < length; ++i) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc & 0x80) ? static_cast<uint8_t>((crc << 1) ^ 0x07) : static_cast<uint8_t>(crc << 1);
    }
    return crc;
}

uint32_t crc32_mpeg2(const uint8_t *data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; ++i) {
        crc ^= uint32_t{data[i]} << 24;
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc & 0x80000000u) ? (crc << 1) ^ 0x04C11DB7u : crc << 1;
    }
    return crc;
}

// words

LinkWord make_word(WordType type, uint8_t seq, uint64_t payload) {
    LinkWord word;
    word.hi = static_cast<uint16_t>(((static_cast<unsigned>(type) & 0xFu) << 12) |
                                    ((seq & 0xFu) << 8) | (payload >> 56));
    word.lo = payload << 8;
    auto bytes = crc_bytes(word.hi, word.lo);
    word.lo |= crc8(bytes.data(), bytes.size());
    return word;
}

WordType word_type(const LinkWord &word) { return static_cast<WordType>(word.hi >> 12); }

uint8_t word_seq(const LinkWord &word) { return (word.hi >> 8) & 0xFu; }

uint64_t word_payload(const LinkWord &word) {
    return (uint64_t{word.hi & 0xFFu} << 56) | (word.lo >> 8);
}

bool word_crc_ok(const LinkWord &word) {
    auto bytes = crc_bytes(word.hi, word.lo);
    return crc8(bytes.data(), bytes.size()) == static_cast<uint8_t>(word.lo);
}

std::array<uint16_t, 5> word_beats(const LinkWord &word) {
    return {word.hi, static_cast<uint16_t>(word.lo >> 48), static_cast<uint16_t>(word.lo >> 32),
            static_cast<uint16_t>(word.lo >> 16), static_cast<uint16_t>(word.lo)};
}

LinkWord beats_word(const std::array<uint16_t, 5> &beats) {
    LinkWord word;
    word.hi = beats[0];
    for (int i = 1; i < 5; ++i) word.lo = (word.lo << 16) | beats[i];
    return word;
}

uint32_t word_lane_bits(const LinkWord &word, int lane) {
    uint32_t bits = 0;
    for (uint16_t beat : word_beats(word)) bits = (bits << 4) | ((beat >> (4 * lane)) & 0xFu);
    return bits;
}

LinkWord lanes_word(const std::array<uint32_t, 4> &lanes) {
    std::array<uint16_t, 5> beats{};
    for (int beat = 0; beat < 5; ++beat)
        for (int lane = 0; lane < 4; ++lane)
            beats[beat] |= static_cast<uint16_t>(((lanes[lane] >> (16 - 4 * beat)) & 0xFu) << (4 * lane));
    return beats_word(beats);
}

// payloads toward the processor

uint64_t pack_report(uint8_t port, uint8_t window, uint16_t slot, uint32_t demand) {
    return field(port, 62, 2) | field(window, 60, 2) | field(slot, 51, 9) | field(demand, 0, 24);
}

ReportPayload unpack_report(uint64_t payload) {
    ReportPayload report;
    report.port = static_cast<uint8_t>(extract(payload, 62, 2));
    report.window = static_cast<uint8_t>(extract(payload, 60, 2));
    report.slot = static_cast<uint16_t>(extract(payload, 51, 9));
    report.demand = static_cast<uint32_t>(extract(payload, 0, 24));
    return report;
}

uint64_t pack_marker(uint8_t port, uint32_t frame) { return field(port, 62, 2) | frame; }

uint8_t marker_port(uint64_t payload) { return static_cast<uint8_t>(extract(payload, 62, 2)); }

uint32_t marker_frame(uint64_t payload) { return static_cast<uint32_t>(payload); }

uint64_t pack_status(bool rx_locked) { return rx_locked ? 1u : 0u; }

bool status_rx_locked(uint64_t payload) { return payload & 1u; }

// payloads toward the MAC

uint64_t pack_map_header(uint8_t port, Mode mode, uint16_t generation, uint32_t frame) {
    return field(port, 62, 2) | field(static_cast<uint8_t>(mode), 60, 2) | field(generation, 44, 16) |
           frame;
}

MapHeader unpack_map_header(uint64_t payload) {
    MapHeader header;
    header.port = static_cast<uint8_t>(extract(payload, 62, 2));
    header.mode = static_cast<uint8_t>(extract(payload, 60, 2));
    header.generation = static_cast<uint16_t>(extract(payload, 44, 16));
    header.frame = static_cast<uint32_t>(payload);
    return header;
}

uint64_t pack_grant(const Grant &grant) {
    return field(grant.alloc_id, 50, 14) | field(grant.burst_profile, 48, 2) |
           field(grant.report_request, 47, 1) | field(grant.poll, 46, 1) | field(grant.slot, 37, 9) |
           field(grant.start, 16, 16) | field(grant.size, 0, 16);
}

Grant unpack_grant(uint64_t payload) {
    Grant grant;
    grant.alloc_id = static_cast<uint16_t>(extract(payload, 50, 14));
    grant.burst_profile = static_cast<uint8_t>(extract(payload, 48, 2));
    grant.report_request = extract(payload, 47, 1);
    grant.poll = extract(payload, 46, 1);
    grant.slot = static_cast<uint16_t>(extract(payload, 37, 9));
    grant.start = static_cast<uint16_t>(extract(payload, 16, 16));
    grant.size = static_cast<uint16_t>(extract(payload, 0, 16));
    return grant;
}

uint64_t pack_map_trailer(uint8_t port, uint16_t count, uint32_t crc) {
    return field(port, 62, 2) | field(count, 32, 10) | crc;
}

MapTrailer unpack_map_trailer(uint64_t payload) {
    MapTrailer trailer;
    trailer.port = static_cast<uint8_t>(extract(payload, 62, 2));
    trailer.count = static_cast<uint16_t>(extract(payload, 32, 10));
    trailer.crc = static_cast<uint32_t>(payload);
    return trailer;
}

std::vector<uint64_t> map_payloads(uint8_t local_port, Mode mode, uint16_t generation,
                                   uint32_t frame, const MapResult &map) {
    std::vector<uint64_t> payloads;
    payloads.reserve(map.grants.size() + 2);
    payloads.push_back(pack_map_header(local_port, mode, generation, frame));
    for (const Grant &grant : map.grants) payloads.push_back(pack_grant(grant));

    std::vector<uint8_t> bytes;
    bytes.reserve(payloads.size() * 8);
    for (uint64_t payload : payloads)
        for (int i = 0; i < 8; ++i) bytes.push_back(static_cast<uint8_t>(payload >> (56 - 8 * i)));
    uint32_t crc = crc32_mpeg2(bytes.data(), bytes.size());

    payloads.push_back(pack_map_trailer(local_port, static_cast<uint16_t>(map.grants.size()), crc));
    return payloads;
}

}
