#pragma once

#include "dba_model.hpp"
#include "map_check.hpp"

#include <gtest/gtest.h>

#include <memory>

namespace dba::test {

using Reports = std::array<Report, kSlots>;

inline std::unique_ptr<PortState> make_port(uint16_t n, uint16_t capacity, uint8_t overhead)
{
    auto port = std::make_unique<PortState>();
    port->config.n = n;
    port->config.capacity = capacity;
    port->config.overhead = overhead;
    return port;
}

inline SlaWord make_sla(uint32_t f, uint32_t a, uint32_t m, uint8_t w, bool na)
{
    SlaWord sla;
    sla.f = f;
    sla.a = a;
    sla.m = m;
    sla.w = w;
    sla.na = na;
    return sla;
}

inline void set_slot(PortState &port, int slot, uint16_t onu, bool first, const SlaWord &sla)
{
    IdWord &id = port.id[slot];
    id.alloc_id = static_cast<uint16_t>(100 + slot);
    id.onu_id = onu;
    id.first = first;
    id.valid = true;
    id.burst_profile = static_cast<uint8_t>(slot & 3);
    port.sla[slot] = sla;
}

// one computation, with every rule of the map check applied to it
inline MapResult checked_compute(PortState &port, const Reports &reports, Mode mode = Mode::dynamic)
{
    const PortState before = port;
    MapResult map = compute_port(port, reports, mode);
    std::vector<std::string> errors = check_map(before, port, reports, mode, map);
    for (size_t i = 0; i < errors.size() && i < 5; ++i)
        ADD_FAILURE() << errors[i];
    return map;
}

inline const Grant *find_grant(const MapResult &map, int slot)
{
    for (const Grant &g : map.grants)
        if (g.slot == slot)
            return &g;
    return nullptr;
}

}
