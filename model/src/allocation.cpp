#include "dba_model.hpp"

#include <algorithm>

namespace dba {

namespace {

constexpr uint32_t kRateMask = (1u << 18) - 1;
constexpr uint32_t kDemandMask = (1u << 24) - 1;
constexpr uint32_t kAllocIdMask = (1u << 14) - 1;
constexpr uint32_t kBucketMask = (1u << 20) - 1;
constexpr uint32_t kDepthUnit = 64;

struct SlotWork {
    bool valid = false;
    uint16_t onu = 0;
    uint32_t fixed = 0;
    uint32_t assured = 0;
    uint32_t maximum = 0;
    uint8_t frac_f = 0;
    uint8_t frac_a = 0;
    uint8_t frac_m = 0;
    bool latency_bound = false;
    uint32_t depth = 0;
    uint32_t bucket = 0;
    bool polled = false;
    uint32_t g1 = 0;
    uint32_t g2 = 0;
    uint32_t g3 = 0;
    uint32_t unmet = 0;
};

struct Computation {
    PortState &port;
    uint32_t n;
    uint32_t overhead;
    uint32_t rem;
    std::array<SlotWork, kSlots> slots{};
    std::array<bool, kSlots> charged{};
    LatencyBoundCounts counts;

    explicit Computation(PortState &state)
        : port(state),
          n(std::min<uint32_t>(state.config.n, kSlots)),
          overhead(state.config.overhead),
          rem(state.config.capacity) {}

    bool onu_start(uint32_t s) const { return s == 0 || port.id[s].first; }

    // pass 1 rule, also used by pass 3 and the static sweep
    uint32_t grant(uint32_t s, uint32_t want) {
        if (want == 0) return 0;
        uint16_t onu = slots[s].onu;
        if (!charged[onu]) {
            if (rem <= overhead) return 0;
            charged[onu] = true;
            rem -= overhead;
        }
        uint32_t g = std::min(want, rem);
        rem -= g;
        return g;
    }

    void round_rates() {
        uint16_t onu = 0;
        for (uint32_t s = 0; s < n; ++s) {
            if (onu_start(s)) onu = static_cast<uint16_t>(s);
            SlotWork &slot = slots[s];
            slot.onu = onu;
            slot.valid = port.id[s].valid;
            if (!slot.valid) continue;

            const SlaWord &sla = port.sla[s];
            const Context &context = port.context[s];
            uint32_t f = (sla.f & kRateMask) + (context.frac_f & 3u);
            uint32_t a = (sla.a & kRateMask) + (context.frac_a & 3u);
            uint32_t m = (sla.m & kRateMask) + (context.frac_m & 3u);
            slot.fixed = f >> 2;
            slot.assured = a >> 2;
            slot.maximum = m >> 2;
            slot.frac_f = f & 3u;
            slot.frac_a = a & 3u;
            slot.frac_m = m & 3u;

            // a bucket above the depth, left there when the host lowered w, is read as full
            slot.latency_bound = sla.lb;
            if (slot.latency_bound) {
                slot.depth = kDepthUnit * sla.w;
                slot.bucket = std::min(context.bucket & kBucketMask, slot.depth);
            }
        }
    }

    // returns the weight sum W and sets the reservation total
    uint32_t pass1(const std::array<Report, kSlots> &reports, uint32_t &reserved) {
        const PortConfig &config = port.config;
        uint32_t weight_sum = 0;
        bool onu_unmet = false;
        reserved = 0;

        for (uint32_t s = 0; s < n; ++s) {
            if (s > 0 && onu_start(s)) {
                if (onu_unmet && !charged[slots[s - 1].onu]) reserved += overhead;
                onu_unmet = false;
            }
            SlotWork &slot = slots[s];
            if (!slot.valid) continue;

            const SlaWord &sla = port.sla[s];
            uint32_t demand = reports[s].present ? (reports[s].demand & kDemandMask) : 0;
            uint32_t credit = slot.assured + slot.bucket;
            uint32_t want = std::min(slot.fixed + std::min(demand, credit), slot.maximum);
            if (want == 0 && config.poll_interval != 0 &&
                port.context[s].poll_age >= config.poll_interval) {
                slot.polled = true;
                want = config.poll_words;
            }
            slot.g1 = grant(s, want);

            uint32_t bounded = std::min(demand, slot.maximum);
            if (bounded > slot.g1) slot.unmet = bounded - slot.g1;
            if (slot.unmet > 0) onu_unmet = true;
            if (weighted(s) && slot.unmet > 0) weight_sum += sla.w;
            if (slot.latency_bound && slot.unmet > 0) ++counts.shortfalls;
        }
        if (n > 0 && onu_unmet && !charged[slots[n - 1].onu]) reserved += overhead;
        return weight_sum;
    }

    // a latency-bound slot holds its depth in w and takes no surplus by weight
    bool weighted(uint32_t s) const {
        return port.sla[s].na && port.sla[s].w > 0 && !slots[s].latency_bound;
    }

    void pass2(uint32_t weight_sum, uint32_t surplus) {
        if (weight_sum == 0 || surplus == 0) return;
        uint64_t reciprocal = (uint64_t{1} << 24) / weight_sum;

        for (uint32_t s = 0; s < n; ++s) {
            SlotWork &slot = slots[s];
            const SlaWord &sla = port.sla[s];
            if (!slot.valid || !weighted(s) || slot.unmet == 0) continue;

            uint64_t share = (uint64_t{surplus} * sla.w * reciprocal) >> 24;
            uint32_t g2 = static_cast<uint32_t>(std::min<uint64_t>(slot.unmet, share));
            if (g2 > 0 && !charged[slot.onu]) {
                charged[slot.onu] = true;
                rem -= overhead;
            }
            rem -= g2;
            slot.g2 = g2;
            slot.unmet -= g2;
        }
    }

    // returns the pass 3 start actually used
    uint32_t pass3() {
        uint32_t start = port.rotating_start;
        if (start >= n || !onu_start(start)) start = 0;

        int last = -1;
        for (uint32_t k = 0; k < n; ++k) {
            uint32_t s = (start + k) % n;
            SlotWork &slot = slots[s];
            if (!slot.valid || slot.unmet == 0) continue;
            slot.g3 = grant(s, slot.unmet);
            if (slot.g3 > 0) last = static_cast<int>(k);
        }

        uint32_t next = start;
        if (last >= 0) {
            for (uint32_t k = static_cast<uint32_t>(last) + 1; k < n; ++k) {
                uint32_t s = (start + k) % n;
                if (onu_start(s)) {
                    next = s;
                    break;
                }
            }
        }
        port.rotating_start = static_cast<uint16_t>(next);
        return start;
    }

    void static_sweep() {
        for (uint32_t s = 0; s < n; ++s) {
            SlotWork &slot = slots[s];
            if (!slot.valid) continue;
            slot.g1 = grant(s, std::min(slot.fixed + slot.assured, slot.maximum));
        }
    }

    void write_back(bool dynamic) {
        for (uint32_t s = 0; s < n; ++s) {
            const SlotWork &slot = slots[s];
            Context &context = port.context[s];
            if (!slot.valid) {
                context = Context{};
                continue;
            }
            uint32_t g = slot.g1 + slot.g2 + slot.g3;
            context.frac_f = slot.frac_f;
            context.frac_a = slot.frac_a;
            context.frac_m = slot.frac_m;
            context.last_grant = static_cast<uint16_t>(g);

            // g1 above F_int is drawn from the credit, a polling grant draws nothing
            context.bucket = slot.latency_bound ? slot.bucket : 0;
            if (slot.latency_bound && dynamic) {
                uint32_t drawn = !slot.polled && slot.g1 > slot.fixed ? slot.g1 - slot.fixed : 0;
                context.bucket = std::min(slot.bucket + slot.assured - drawn, slot.depth);
                counts.credit_words += drawn;
            }

            if (g > 0)
                context.poll_age = 0;
            else if (context.poll_age < 255)
                ++context.poll_age;
        }
    }

    MapResult emit(uint32_t start, bool dynamic) {
        MapResult map;
        uint32_t t = 0;
        uint16_t previous_onu = 0;

        for (uint32_t k = 0; k < n; ++k) {
            uint32_t s = (start + k) % n;
            const SlotWork &slot = slots[s];
            uint32_t g = slot.g1 + slot.g2 + slot.g3;
            if (!slot.valid || g == 0) continue;

            Grant record;
            record.slot = static_cast<uint16_t>(s);
            record.alloc_id = port.id[s].alloc_id & kAllocIdMask;
            record.burst_profile = port.id[s].burst_profile & 3u;
            record.report_request = dynamic;
            record.poll = slot.polled && slot.g1 > 0;
            record.first_of_onu = map.grants.empty() || slot.onu != previous_onu;
            if (record.first_of_onu) t += overhead;
            record.start = static_cast<uint16_t>(t);
            record.size = static_cast<uint16_t>(g);
            record.g1 = static_cast<uint16_t>(slot.g1);
            record.g2 = static_cast<uint16_t>(slot.g2);
            record.g3 = static_cast<uint16_t>(slot.g3);
            t += g;
            previous_onu = slot.onu;
            map.grants.push_back(record);
        }

        map.end = t;
        map.idle = port.config.capacity - t;
        map.latency_bound = counts;
        return map;
    }
};

}

MapResult compute_port(PortState &port, const std::array<Report, kSlots> &reports, Mode mode) {
    Computation computation(port);
    computation.round_rates();

    MapResult map;
    if (mode != Mode::dynamic || port.config.static_mode) {
        computation.static_sweep();
        computation.write_back(false);
        map = computation.emit(0, false);
    } else {
        uint32_t reserved = 0;
        uint32_t weight_sum = computation.pass1(reports, reserved);
        uint32_t surplus = computation.rem > reserved ? computation.rem - reserved : 0;
        computation.pass2(weight_sum, surplus);
        uint32_t start = computation.pass3();
        computation.write_back(true);
        map = computation.emit(start, true);
    }

    // totals wrap at 32 bits like the port counters
    port.latency_bound_totals.credit_words += map.latency_bound.credit_words;
    port.latency_bound_totals.shortfalls += map.latency_bound.shortfalls;
    return map;
}

void apply_config(PortState &port, const PortConfig &config) {
    if (config.n != port.config.n) port.rotating_start = 0;
    port.config = config;
}

}
