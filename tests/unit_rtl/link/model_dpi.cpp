#include <cstdint>

#include "dba_model.hpp"

// reference model entry points for the link testbenches

extern "C" {

// lanes of one word, first bit in time at bit 19; returns bits 79:64 and 63:0
void dpi_lanes_word(int lane0, int lane1, int lane2, int lane3, uint16_t *hi, uint64_t *lo) {
    std::array<uint32_t, 4> lanes{static_cast<uint32_t>(lane0), static_cast<uint32_t>(lane1),
                                  static_cast<uint32_t>(lane2), static_cast<uint32_t>(lane3)};
    dba::LinkWord word = dba::lanes_word(lanes);
    *hi = word.hi;
    *lo = word.lo;
}

int dpi_word_crc_ok(uint16_t hi, uint64_t lo) {
    return dba::word_crc_ok(dba::LinkWord{hi, lo}) ? 1 : 0;
}

void dpi_make_word(int type, int seq, uint64_t payload, uint16_t *hi, uint64_t *lo) {
    dba::LinkWord word = dba::make_word(static_cast<dba::WordType>(type), static_cast<uint8_t>(seq), payload);
    *hi = word.hi;
    *lo = word.lo;
}

uint64_t dpi_pack_report(int port, int window, int slot, int demand) {
    return dba::pack_report(static_cast<uint8_t>(port), static_cast<uint8_t>(window),
                            static_cast<uint16_t>(slot), static_cast<uint32_t>(demand));
}

uint64_t dpi_pack_marker(int port, int frame) {
    return dba::pack_marker(static_cast<uint8_t>(port), static_cast<uint32_t>(frame));
}

uint64_t dpi_pack_status(int locked) { return dba::pack_status(locked != 0); }

int dpi_lane_bits(uint16_t hi, uint64_t lo, int lane) {
    return static_cast<int>(dba::word_lane_bits(dba::LinkWord{hi, lo}, lane));
}

}
