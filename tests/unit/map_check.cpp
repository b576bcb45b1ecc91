#include "map_check.hpp"

#include <algorithm>
#include <set>
#include <sstream>

namespace dba::test {

Rounded round_rates(const SlaWord &sla, const Context &context)
{
    Rounded r;
    uint32_t f = sla.f + context.frac_f;
    uint32_t a = sla.a + context.frac_a;
    uint32_t m = sla.m + context.frac_m;
    r.f = f >> 2;
    r.a = a >> 2;
    r.m = m >> 2;
    r.frac_f = f & 3;
    r.frac_a = a & 3;
    r.frac_m = m & 3;
    return r;
}

std::vector<int> onu_starts(const PortState &port)
{
    std::vector<int> start(port.config.n, 0);
    int current = 0;
    for (int s = 0; s < port.config.n; ++s) {
        if (port.id[s].first)
            current = s;
        start[s] = current;
    }
    return start;
}

uint32_t bucket_depth(const SlaWord &sla)
{
    return sla.lb ? 64u * sla.w : 0u;
}

bool is_static(const PortState &port, Mode mode)
{
    return mode != Mode::dynamic || port.config.static_mode;
}

namespace {

bool same_context(const Context &x, const Context &y)
{
    return x.frac_f == y.frac_f && x.frac_a == y.frac_a && x.frac_m == y.frac_m &&
           x.poll_age == y.poll_age && x.last_grant == y.last_grant && x.bucket == y.bucket;
}

bool same_id(const IdWord &x, const IdWord &y)
{
    return x.alloc_id == y.alloc_id && x.onu_id == y.onu_id && x.first == y.first &&
           x.valid == y.valid && x.burst_profile == y.burst_profile;
}

bool same_sla(const SlaWord &x, const SlaWord &y)
{
    return x.f == y.f && x.a == y.a && x.m == y.m && x.w == y.w && x.na == y.na && x.lb == y.lb;
}

}

std::vector<std::string> check_map(const PortState &before, const PortState &after,
                                   const std::array<Report, kSlots> &reports, Mode mode,
                                   const MapResult &map)
{
    std::vector<std::string> errors;
    auto fail = [&](const std::string &text) { errors.push_back(text); };
    auto str = [](auto... parts) {
        std::ostringstream out;
        (out << ... << parts);
        return out.str();
    };

    const PortConfig &config = before.config;
    const int n = config.n;
    const uint32_t capacity = config.capacity;
    const uint32_t overhead = config.overhead;
    const bool fixed_only = is_static(before, mode);
    const int stored_start = before.rotating_start;
    const int s0 = stored_start < n && (stored_start == 0 || before.id[stored_start].first)
                       ? stored_start
                       : 0;
    const std::vector<int> onu = onu_starts(before);

    // records against the tables
    std::vector<int> record_of(kSlots, -1);
    for (size_t i = 0; i < map.grants.size(); ++i) {
        const Grant &g = map.grants[i];
        if (g.slot >= n) {
            fail(str("record ", i, " names slot ", g.slot, " at or above n = ", n));
            continue;
        }
        if (record_of[g.slot] >= 0)
            fail(str("slot ", g.slot, " has two records"));
        record_of[g.slot] = static_cast<int>(i);
        const IdWord &id = before.id[g.slot];
        if (!id.valid)
            fail(str("record ", i, " for invalid slot ", g.slot));
        if (g.alloc_id != id.alloc_id)
            fail(str("slot ", g.slot, " alloc_id ", g.alloc_id, ", table ", id.alloc_id));
        if (g.burst_profile != id.burst_profile)
            fail(str("slot ", g.slot, " burst_profile ", int(g.burst_profile), ", table ",
                     int(id.burst_profile)));
        if (g.report_request == fixed_only)
            fail(str("slot ", g.slot, " report_request ", g.report_request));
        if (g.size == 0)
            fail(str("slot ", g.slot, " has a record of size 0"));
        if (uint32_t(g.g1) + g.g2 + g.g3 != g.size)
            fail(str("slot ", g.slot, " size ", g.size, " is not g1 + g2 + g3 = ", g.g1, " + ",
                     g.g2, " + ", g.g3));
        if (fixed_only && (g.g2 || g.g3 || g.poll))
            fail(str("slot ", g.slot, " has g2, g3 or poll in a static map"));
    }

    // emission order
    auto position = [&](int slot) { return fixed_only ? slot : (slot - s0 + n) % n; };
    for (size_t i = 1; i < map.grants.size(); ++i) {
        int previous = map.grants[i - 1].slot, current = map.grants[i].slot;
        if (previous < n && current < n && position(previous) >= position(current))
            fail(str("record ", i, " slot ", current, " is out of sweep order after slot ",
                     previous));
    }

    // timeline
    uint32_t t = 0;
    int previous_onu = -1;
    std::set<int> onus_seen;
    for (size_t i = 0; i < map.grants.size(); ++i) {
        const Grant &g = map.grants[i];
        if (g.slot >= n)
            continue;
        int o = onu[g.slot];
        if (o != previous_onu) {
            if (onus_seen.count(o))
                fail(str("onu at slot ", o, " appears in two runs of records"));
            onus_seen.insert(o);
            t += overhead;
        }
        if (g.start != t)
            fail(str("slot ", g.slot, " start ", g.start, ", timeline gives ", t));
        t += g.size;
        previous_onu = o;
    }
    if (map.end != t)
        fail(str("map end ", map.end, ", timeline gives ", t));
    if (map.end > capacity)
        fail(str("map end ", map.end, " is past the frame, C = ", capacity));
    if (map.end <= capacity && map.idle != capacity - map.end)
        fail(str("idle ", map.idle, ", C - end = ", capacity - map.end));
    const uint32_t left = map.end <= capacity ? capacity - map.end : 0;

    // every slot: grant bounds, idle rule and context write-back
    auto idle_allowed = [&](int slot) {
        return left == 0 || (left <= overhead && !onus_seen.count(onu[slot]));
    };
    LatencyBoundCounts counts;
    for (int s = 0; s < kSlots; ++s) {
        const Context &old_context = before.context[s];
        if (s >= n) {
            if (!same_context(after.context[s], old_context))
                fail(str("context of unread slot ", s, " was written"));
            continue;
        }
        if (!before.id[s].valid) {
            if (!same_context(after.context[s], Context{}))
                fail(str("context of invalid slot ", s, " was not written back as the initial context"));
            continue;
        }
        const SlaWord &sla = before.sla[s];
        const Rounded r = round_rates(sla, old_context);
        const Grant *g = record_of[s] >= 0 ? &map.grants[record_of[s]] : nullptr;
        const uint32_t g1 = g ? g->g1 : 0, g2 = g ? g->g2 : 0, g3 = g ? g->g3 : 0;
        const uint32_t size = g1 + g2 + g3;

        const uint32_t depth = bucket_depth(sla);
        const uint32_t bucket = std::min(old_context.bucket, depth);
        uint32_t next_bucket = 0;

        if (fixed_only) {
            uint32_t want = std::min(r.f + r.a, r.m);
            if (sla.lb)
                next_bucket = bucket;
            if (g1 > want)
                fail(str("static slot ", s, " g1 ", g1, " above want ", want));
            if (g1 < want && !idle_allowed(s))
                fail(str("static slot ", s, " short of ", want, " with ", left, " words idle"));
        } else {
            uint32_t d = reports[s].present ? reports[s].demand : 0;
            uint32_t credit = r.a + (sla.lb ? bucket : 0);
            uint32_t want = std::min(r.f + std::min(d, credit), r.m);
            bool pollable = want == 0 && config.poll_interval != 0 &&
                            old_context.poll_age >= config.poll_interval;
            if (pollable)
                want = config.poll_words;
            if (g && g->poll != (pollable && g1 > 0))
                fail(str("slot ", s, " poll flag ", g->poll, " with g1 ", g1,
                         pollable ? " on a polled slot" : " on a slot not due for polling"));
            if (g1 > want)
                fail(str("slot ", s, " g1 ", g1, " above want ", want));
            if (g1 < want && !idle_allowed(s))
                fail(str("slot ", s, " pass 1 short of ", want, " with ", left, " words idle"));

            uint32_t capped = std::min(d, r.m);
            uint32_t unmet = capped > g1 ? capped - g1 : 0;
            if (g2 > unmet)
                fail(str("slot ", s, " g2 ", g2, " above unmet ", unmet));
            if (g2 && !(sla.na && sla.w > 0 && !sla.lb))
                fail(str("slot ", s, " g2 without na and weight, or on a latency-bound slot"));
            if (g2 <= unmet && g3 > unmet - g2)
                fail(str("slot ", s, " g3 ", g3, " above unmet ", unmet - g2));
            if (g2 + g3 < unmet && !idle_allowed(s))
                fail(str("slot ", s, " keeps ", unmet - g2 - g3, " words unmet with ", left,
                         " words idle"));

            if (sla.lb) {
                uint32_t used = (g && g->poll) || g1 <= r.f ? 0 : g1 - r.f;
                if (used > bucket + r.a)
                    fail(str("slot ", s, " drew ", used, " words from a credit of ", bucket + r.a));
                else
                    next_bucket = std::min(bucket + r.a - used, depth);
                counts.credit_words += used;
                counts.shortfalls += unmet > 0;
            }
        }

        Context expected;
        expected.frac_f = r.frac_f;
        expected.frac_a = r.frac_a;
        expected.frac_m = r.frac_m;
        expected.last_grant = static_cast<uint16_t>(size);
        expected.poll_age = size > 0 ? 0 : std::min(old_context.poll_age + 1, 255);
        expected.bucket = next_bucket;
        const Context &written = after.context[s];
        if (!same_context(written, expected))
            fail(str("slot ", s, " context written as frac ", int(written.frac_f), "/",
                     int(written.frac_a), "/", int(written.frac_m), " age ", int(written.poll_age),
                     " last ", written.last_grant, " bucket ", written.bucket, ", expected frac ",
                     int(expected.frac_f), "/", int(expected.frac_a), "/", int(expected.frac_m),
                     " age ", int(expected.poll_age), " last ", expected.last_grant, " bucket ",
                     expected.bucket));
    }

    // class counters, per computation and in the port totals
    if (map.latency_bound.credit_words != counts.credit_words ||
        map.latency_bound.shortfalls != counts.shortfalls)
        fail(str("class counts ", map.latency_bound.credit_words, " credit words and ",
                 map.latency_bound.shortfalls, " shortfalls, expected ", counts.credit_words,
                 " and ", counts.shortfalls));
    const LatencyBoundCounts &total = before.latency_bound_totals;
    if (after.latency_bound_totals.credit_words != total.credit_words + counts.credit_words ||
        after.latency_bound_totals.shortfalls != total.shortfalls + counts.shortfalls)
        fail(str("class totals ", after.latency_bound_totals.credit_words, " and ",
                 after.latency_bound_totals.shortfalls, ", expected ",
                 total.credit_words + counts.credit_words, " and ",
                 total.shortfalls + counts.shortfalls));

    // tables the computation must not touch
    for (int s = 0; s < kSlots; ++s) {
        if (!same_id(before.id[s], after.id[s]) || !same_sla(before.sla[s], after.sla[s])) {
            fail(str("ID or SLA word of slot ", s, " changed"));
            break;
        }
    }
    if (after.generation != before.generation)
        fail("generation changed");

    // rotating start
    uint16_t expected_start = before.rotating_start;
    if (!fixed_only) {
        int last = -1;
        for (const Grant &g : map.grants)
            if (g.g3 > 0 && g.slot < n)
                last = g.slot;
        if (last >= 0) {
            for (int k = position(last) + 1; k < n; ++k) {
                int slot = (s0 + k) % n;
                if (before.id[slot].first) {
                    expected_start = static_cast<uint16_t>(slot);
                    break;
                }
            }
        }
    }
    if (after.rotating_start != expected_start)
        fail(str("rotating start ", after.rotating_start, ", expected ", expected_start));

    return errors;
}

}
