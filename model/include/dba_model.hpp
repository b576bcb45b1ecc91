#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace dba {

constexpr int kPorts = 12;
constexpr int kSlots = 512;
constexpr int kLinks = 3;

struct IdWord {
    uint16_t alloc_id = 0;
    uint16_t onu_id = 0;
    bool first = false;
    bool valid = false;
    uint8_t burst_profile = 0;
};

struct SlaWord {
    uint32_t f = 0;
    uint32_t a = 0;
    uint32_t m = 0;
    uint8_t w = 0;
    bool na = false;
    bool lb = false;
};

struct Context {
    uint8_t frac_f = 0;
    uint8_t frac_a = 0;
    uint8_t frac_m = 0;
    uint8_t poll_age = 0;
    uint16_t last_grant = 0;
    uint32_t bucket = 0;
};

struct PortConfig {
    uint16_t n = 512;
    uint16_t capacity = 38880;
    uint8_t overhead = 0;
    bool static_mode = false;
    uint8_t poll_interval = 8;
    uint8_t poll_words = 1;
};

enum class Mode : uint8_t { dynamic = 0, static_host = 1, static_loss = 2 };

struct Report {
    bool present = false;
    uint32_t demand = 0;
};

// words of g1 drawn from credit, and slots left with unmet demand after pass 1
struct LatencyBoundCounts {
    uint32_t credit_words = 0;
    uint32_t shortfalls = 0;
};

struct PortState {
    PortConfig config;
    std::array<IdWord, kSlots> id{};
    std::array<SlaWord, kSlots> sla{};
    std::array<Context, kSlots> context{};
    uint16_t rotating_start = 0;
    uint16_t generation = 0;
    LatencyBoundCounts latency_bound_totals;
};

struct Grant {
    uint16_t slot = 0;
    uint16_t alloc_id = 0;
    uint8_t burst_profile = 0;
    bool report_request = false;
    bool poll = false;
    bool first_of_onu = false;
    uint16_t start = 0;
    uint16_t size = 0;
    uint16_t g1 = 0;
    uint16_t g2 = 0;
    uint16_t g3 = 0;
};

struct MapResult {
    std::vector<Grant> grants;
    uint32_t end = 0;
    uint32_t idle = 0;
    LatencyBoundCounts latency_bound;
};

// one computation of one port; updates context, rotating start and totals in place
MapResult compute_port(PortState &port, const std::array<Report, kSlots> &reports, Mode mode);

// applies new provisioning and clears the rotating start when n changes
void apply_config(PortState &port, const PortConfig &config);

// link words, 80 bits held as hi (bits 79:64) and lo (bits 63:0)
struct LinkWord {
    uint16_t hi = 0;
    uint64_t lo = 0;
    bool operator==(const LinkWord &) const = default;
};

enum class WordType : uint8_t {
    idle = 0x0, training = 0x1, status = 0x2, report = 0x4, marker = 0x5,
    map_header = 0x8, grant = 0x9, map_trailer = 0xA
};

uint8_t crc8(const uint8_t *data, size_t length);
uint32_t crc32_mpeg2(const uint8_t *data, size_t length);

LinkWord make_word(WordType type, uint8_t seq, uint64_t payload);
WordType word_type(const LinkWord &word);
uint8_t word_seq(const LinkWord &word);
uint64_t word_payload(const LinkWord &word);
bool word_crc_ok(const LinkWord &word);

uint64_t pack_report(uint8_t port, uint8_t window, uint16_t slot, uint32_t demand);
uint64_t pack_marker(uint8_t port, uint32_t frame);
uint64_t pack_map_header(uint8_t port, Mode mode, uint16_t generation, uint32_t frame);
uint64_t pack_grant(const Grant &grant);
uint64_t pack_map_trailer(uint8_t port, uint16_t count, uint32_t crc);
uint64_t pack_status(bool rx_locked);
constexpr uint64_t kTrainingPayload = 0xB4D2E1C3A5960F78ull;

// payloads of a whole map: header, records, trailer (crc over header and records)
std::vector<uint64_t> map_payloads(uint8_t local_port, Mode mode, uint16_t generation,
                                   uint32_t frame, const MapResult &map);

// five 16-bit beats of a word, beat 0 first; lane l of a beat is bits 4l+3..4l
std::array<uint16_t, 5> word_beats(const LinkWord &word);
LinkWord beats_word(const std::array<uint16_t, 5> &beats);

// the 20 bits lane l carries for one word, first in time at bit 19
uint32_t word_lane_bits(const LinkWord &word, int lane);
LinkWord lanes_word(const std::array<uint32_t, 4> &lanes);

struct ReportPayload {
    uint8_t port = 0;
    uint8_t window = 0;
    uint16_t slot = 0;
    uint32_t demand = 0;
    bool operator==(const ReportPayload &) const = default;
};

struct MapHeader {
    uint8_t port = 0;
    uint8_t mode = 0;
    uint16_t generation = 0;
    uint32_t frame = 0;
    bool operator==(const MapHeader &) const = default;
};

struct MapTrailer {
    uint8_t port = 0;
    uint16_t count = 0;
    uint32_t crc = 0;
    bool operator==(const MapTrailer &) const = default;
};

ReportPayload unpack_report(uint64_t payload);
uint8_t marker_port(uint64_t payload);
uint32_t marker_frame(uint64_t payload);
MapHeader unpack_map_header(uint64_t payload);
// fields not carried on the link (first_of_onu, g1, g2, g3) come back as 0
Grant unpack_grant(uint64_t payload);
MapTrailer unpack_map_trailer(uint64_t payload);
bool status_rx_locked(uint64_t payload);

// table words as stored (data bits only, ECC not modelled)
uint32_t pack_id(const IdWord &id);
IdWord unpack_id(uint32_t bits);
uint64_t pack_sla(const SlaWord &sla);
SlaWord unpack_sla(uint64_t bits);
uint64_t pack_context(const Context &context);
Context unpack_context(uint64_t bits);
uint32_t pack_report_row(const Report &report);
Report unpack_report_row(uint32_t bits);

}
