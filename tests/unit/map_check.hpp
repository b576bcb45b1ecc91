#pragma once

#include "dba_model.hpp"

#include <string>
#include <vector>

namespace dba::test {

struct Rounded {
    uint32_t f = 0;
    uint32_t a = 0;
    uint32_t m = 0;
    uint8_t frac_f = 0;
    uint8_t frac_a = 0;
    uint8_t frac_m = 0;
};

Rounded round_rates(const SlaWord &sla, const Context &context);

// first slot of the onu that holds each slot below n
std::vector<int> onu_starts(const PortState &port);

// latency-bound bucket depth D in words, 0 for a slot outside the class
uint32_t bucket_depth(const SlaWord &sla);

bool is_static(const PortState &port, Mode mode);

// rules every computation must obey, whatever its inputs; empty when all hold
std::vector<std::string> check_map(const PortState &before, const PortState &after,
                                   const std::array<Report, kSlots> &reports, Mode mode,
                                   const MapResult &map);

}
