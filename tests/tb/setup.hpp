#pragma once

#include <array>
#include <cstdint>
#include <string>

#include "dba_model.hpp"

namespace tb {

// traffic of one Alloc-ID at the MAC
struct Traffic {
    double load = 0.0;           // mean arrivals, words per frame
    double burst = 1.0;          // chance that a frame has arrivals at all
    int64_t quiet_until = -1;    // no arrivals before this frame index
    int64_t silent_from = -1;    // never reports from this frame index on
};

struct SlotSetup {
    dba::IdWord id;
    dba::SlaWord sla;
    Traffic traffic;
};

struct PortSetup {
    dba::PortConfig config;
    uint32_t lead_cycles = 900;
    std::array<SlotSetup, dba::kSlots> slots{};
};

struct LinkSetup {
    double ppm = 0.0;
    double drift_ppm = 0.0;
    double drift_period_us = 1000.0;
    double boundary_offset_us = 0.0;
    std::array<double, 4> port_offset_us{};
    std::array<int, 4> lane_skew{};
    uint32_t first_frame = 0;
    uint32_t status_interval = 128;
};

struct Setup {
    double frame_us = 125.0;
    uint64_t seed = 1;
    std::array<PortSetup, dba::kPorts> ports{};
    std::array<LinkSetup, dba::kLinks> links{};

    // frames of the run after the links are up, and the time limit
    int frames = 10;

    void read(const std::string &path);
};

}
