#include "port_setup.hpp"

#include <gtest/gtest.h>

#include <functional>
#include <random>
#include <set>

namespace dba::test {
namespace {

// the map check must itself fail on a bad map

struct CheckFixture {
    std::unique_ptr<PortState> before = make_port(1, 10, 2);
    std::unique_ptr<PortState> after;
    Reports reports{};
    MapResult map;

    // one slot with M 100 words and d 100: resv 2, pass 3 charges 2 and
    // grants 8, end 10
    CheckFixture()
    {
        set_slot(*before, 0, 1, true, make_sla(0, 0, 400, 0, false));
        reports[0] = Report{true, 100};
        after = std::make_unique<PortState>(*before);
        after->context[0].last_grant = 8;
        Grant g;
        g.slot = 0;
        g.alloc_id = 100;
        g.report_request = true;
        g.start = 2;
        g.size = 8;
        g.g3 = 8;
        map.grants.push_back(g);
        map.end = 10;
        map.idle = 0;
    }

    std::vector<std::string> check() const
    {
        return check_map(*before, *after, reports, Mode::dynamic, map);
    }
};

TEST(MapCheck, AcceptsAHandWorkedMap)
{
    CheckFixture fixture;
    std::vector<std::string> errors = fixture.check();
    EXPECT_TRUE(errors.empty()) << errors.front();
}

TEST(MapCheck, CatchesAMapPastTheFrame)
{
    CheckFixture fixture;
    fixture.map.grants[0].size = 9;
    fixture.map.grants[0].g3 = 9;
    fixture.map.end = 11;
    fixture.after->context[0].last_grant = 9;
    EXPECT_FALSE(fixture.check().empty());
}

TEST(MapCheck, CatchesIdleCapacityWithUnmetDemand)
{
    CheckFixture fixture;
    fixture.map.grants[0].size = 5;
    fixture.map.grants[0].g3 = 5;
    fixture.map.end = 7;
    fixture.map.idle = 3;
    fixture.after->context[0].last_grant = 5;
    EXPECT_FALSE(fixture.check().empty());
}

TEST(MapCheck, CatchesAMissingWriteBack)
{
    CheckFixture fixture;
    fixture.after->context[0].last_grant = 0;
    fixture.after->context[0].poll_age = 1;
    EXPECT_FALSE(fixture.check().empty());
}

TEST(MapCheck, CatchesAGrantAboveTheMaximum)
{
    CheckFixture fixture;
    fixture.before->sla[0].m = 20;
    fixture.after->sla[0].m = 20;
    EXPECT_FALSE(fixture.check().empty());
}

// randomized ports

struct Draw {
    std::mt19937 rng;
    explicit Draw(uint32_t seed) : rng(seed) {}
    uint32_t range(uint32_t low, uint32_t high)
    {
        return std::uniform_int_distribution<uint32_t>(low, high)(rng);
    }
    bool chance(double p) { return std::bernoulli_distribution(p)(rng); }
};

std::unique_ptr<PortState> random_port(Draw &draw)
{
    auto port = std::make_unique<PortState>();
    PortConfig &config = port->config;
    config.n = static_cast<uint16_t>(draw.chance(0.8) ? draw.range(1, 48) : draw.range(300, 512));
    uint32_t capacity_choice = draw.range(0, 9);
    config.capacity = static_cast<uint16_t>(capacity_choice == 0   ? 38880
                                            : capacity_choice == 1 ? 9720
                                                                   : draw.range(1, 3000));
    uint32_t overhead_choice = draw.range(0, 9);
    config.overhead = static_cast<uint8_t>(overhead_choice == 0   ? 0
                                           : overhead_choice == 1 ? 255
                                                                  : draw.range(1, 40));
    config.poll_interval = static_cast<uint8_t>(draw.chance(0.2) ? 0
                                                : draw.chance(0.05) ? 255
                                                                    : draw.range(1, 12));
    config.poll_words = static_cast<uint8_t>(draw.chance(0.1) ? 0 : draw.range(1, 8));

    const uint32_t capacity = config.capacity;
    const uint32_t share = 4 * capacity / std::max<uint32_t>(1, config.n / 4) + 3;
    const double first_chance = 0.15 + 0.75 * draw.range(0, 100) / 100.0;
    for (int s = 0; s < kSlots; ++s) {
        IdWord &id = port->id[s];
        id.alloc_id = static_cast<uint16_t>(draw.range(0, 16383));
        id.onu_id = static_cast<uint16_t>(draw.range(0, 1023));
        id.burst_profile = static_cast<uint8_t>(draw.range(0, 3));
        if (s < config.n) {
            id.first = s == 0 || draw.chance(first_chance);
            id.valid = draw.chance(0.9);
        } else {
            id.first = draw.chance(0.5);
            id.valid = draw.chance(0.5);
        }

        SlaWord &sla = port->sla[s];
        sla.f = draw.chance(0.5) ? 0 : std::min<uint32_t>(draw.range(0, share), 0x3FFFF);
        sla.a = draw.chance(0.4) ? 0 : std::min<uint32_t>(draw.range(0, share), 0x3FFFF);
        uint32_t m_choice = draw.range(0, 9);
        sla.m = m_choice == 0   ? 0
                : m_choice < 7 ? std::min<uint32_t>(draw.range(0, 4 * capacity), 0x3FFFF)
                               : draw.range(std::min<uint32_t>(4 * capacity, 0x3FFFF), 0x3FFFF);
        sla.w = static_cast<uint8_t>(draw.chance(0.2) ? 0 : draw.range(1, 255));
        sla.na = draw.chance(0.5);

        Context &context = port->context[s];
        context.frac_f = static_cast<uint8_t>(draw.range(0, 3));
        context.frac_a = static_cast<uint8_t>(draw.range(0, 3));
        context.frac_m = static_cast<uint8_t>(draw.range(0, 3));
        context.poll_age = static_cast<uint8_t>(draw.chance(0.5) ? draw.range(0, 12) : draw.range(0, 255));
        context.last_grant = static_cast<uint16_t>(draw.range(0, 65535));
    }

    std::vector<uint16_t> firsts;
    for (int s = 0; s < config.n; ++s)
        if (port->id[s].first)
            firsts.push_back(static_cast<uint16_t>(s));
    port->rotating_start = firsts[draw.range(0, static_cast<uint32_t>(firsts.size() - 1))];
    port->generation = static_cast<uint16_t>(draw.range(0, 65535));
    return port;
}

Reports random_reports(Draw &draw, uint32_t capacity)
{
    Reports reports{};
    double present_chance = draw.range(20, 100) / 100.0;
    for (Report &report : reports) {
        report.present = draw.chance(present_chance);
        uint32_t choice = draw.range(0, 9);
        report.demand = choice < 2   ? 0
                        : choice < 6 ? draw.range(0, 100)
                        : choice < 9 ? draw.range(0, capacity)
                                     : draw.range(0, 0xFFFFFF);
    }
    return reports;
}

TEST(alloc_random_properties, RandomPortsKeepEveryRule)
{
    int failed_seeds = 0;
    int computations = 0;
    int polls = 0, pass2 = 0, pass3 = 0, static_maps = 0, full_maps = 0, idle_maps = 0;
    for (uint32_t seed = 1; seed <= 800 && failed_seeds < 10; ++seed) {
        Draw draw(seed);
        auto port = random_port(draw);
        for (int frame = 0; frame < 6; ++frame) {
            uint32_t mode_choice = draw.range(0, 9);
            Mode mode = mode_choice == 0   ? Mode::static_host
                        : mode_choice == 1 ? Mode::static_loss
                                           : Mode::dynamic;
            port->config.static_mode = mode == Mode::static_host;
            Reports reports = random_reports(draw, port->config.capacity);
            const PortState before = *port;
            MapResult map = compute_port(*port, reports, mode);
            ++computations;
            std::vector<std::string> errors = check_map(before, *port, reports, mode, map);
            if (!errors.empty()) {
                ADD_FAILURE() << "seed " << seed << " frame " << frame << " n " << before.config.n
                              << " C " << before.config.capacity << " h "
                              << int(before.config.overhead) << ": " << errors.front() << " ("
                              << errors.size() << " broken rules)";
                ++failed_seeds;
                break;
            }
            for (const Grant &g : map.grants) {
                polls += g.poll;
                pass2 += g.g2 > 0;
                pass3 += g.g3 > 0;
            }
            static_maps += mode != Mode::dynamic;
            full_maps += map.end == before.config.capacity;
            idle_maps += map.end < before.config.capacity && !map.grants.empty();
        }
    }

    // the draw must reach every part of the rules
    RecordProperty("computations", computations);
    RecordProperty("polled_records", polls);
    RecordProperty("pass2_records", pass2);
    RecordProperty("pass3_records", pass3);
    RecordProperty("static_maps", static_maps);
    RecordProperty("full_maps", full_maps);
    RecordProperty("idle_maps", idle_maps);
    EXPECT_GE(computations, 4000);
    EXPECT_GE(polls, 50);
    EXPECT_GE(pass2, 200);
    EXPECT_GE(pass3, 200);
    EXPECT_GE(static_maps, 200);
    EXPECT_GE(full_maps, 200);
    EXPECT_GE(idle_maps, 200);
}

// the same ports with about a third of the slots in the latency-bound class;
// a draw of its own leaves the ports of the test above unchanged
TEST(alloc_random_properties, LatencyBoundSlotsKeepEveryRule)
{
    int failed_seeds = 0;
    int computations = 0, bursts = 0, clamped = 0, full_buckets = 0, static_buckets = 0;
    uint64_t shortfalls = 0;
    for (uint32_t seed = 1; seed <= 800 && failed_seeds < 10; ++seed) {
        Draw draw(seed);
        Draw class_draw(seed + 100000);
        auto port = random_port(draw);
        for (int s = 0; s < kSlots; ++s) {
            if (!class_draw.chance(0.35))
                continue;
            port->sla[s].lb = true;
            uint32_t choice = class_draw.range(0, 9);
            port->context[s].bucket = choice == 0   ? 0xFFFFF
                                      : choice == 1 ? class_draw.range(0, 0xFFFFF)
                                                    : class_draw.range(0, 64u * port->sla[s].w);
        }
        for (int frame = 0; frame < 6; ++frame) {
            uint32_t mode_choice = draw.range(0, 9);
            Mode mode = mode_choice == 0   ? Mode::static_host
                        : mode_choice == 1 ? Mode::static_loss
                                           : Mode::dynamic;
            port->config.static_mode = mode == Mode::static_host;
            Reports reports = random_reports(draw, port->config.capacity);
            const PortState before = *port;
            MapResult map = compute_port(*port, reports, mode);
            ++computations;
            std::vector<std::string> errors = check_map(before, *port, reports, mode, map);
            if (!errors.empty()) {
                ADD_FAILURE() << "seed " << seed << " frame " << frame << " n " << before.config.n
                              << " C " << before.config.capacity << " h "
                              << int(before.config.overhead) << ": " << errors.front() << " ("
                              << errors.size() << " broken rules)";
                ++failed_seeds;
                break;
            }
            shortfalls += map.latency_bound.shortfalls;
            for (int s = 0; s < before.config.n; ++s) {
                const SlaWord &sla = before.sla[s];
                if (!before.id[s].valid || !sla.lb)
                    continue;
                const uint32_t depth = bucket_depth(sla);
                clamped += before.context[s].bucket > depth;
                full_buckets += depth > 0 && port->context[s].bucket == depth;
                static_buckets += mode != Mode::dynamic && port->context[s].bucket > 0;
                const Grant *g = nullptr;
                for (const Grant &record : map.grants)
                    if (record.slot == s)
                        g = &record;
                const Rounded r = round_rates(sla, before.context[s]);
                bursts += g && !g->poll && g->g1 > r.f + r.a;
            }
        }
    }

    RecordProperty("computations", computations);
    RecordProperty("bursts_above_assured", bursts);
    RecordProperty("clamped_buckets", clamped);
    RecordProperty("full_buckets", full_buckets);
    RecordProperty("static_buckets", static_buckets);
    RecordProperty("shortfalls", static_cast<int>(shortfalls));
    EXPECT_GE(computations, 4000);
    EXPECT_GE(bursts, 200);
    EXPECT_GE(clamped, 200);
    EXPECT_GE(full_buckets, 200);
    EXPECT_GE(static_buckets, 100);
    EXPECT_GE(shortfalls, 2000u);
}

TEST(alloc_random_properties, MapCheckCatchesPerturbedMaps)
{
    int perturbed = 0;
    for (uint32_t seed = 1; seed <= 300; ++seed) {
        Draw draw(seed);
        auto port = random_port(draw);
        port->config.static_mode = false;
        Reports reports = random_reports(draw, port->config.capacity);
        const PortState before = *port;
        MapResult map = compute_port(*port, reports, Mode::dynamic);
        if (map.grants.size() < 2 ||
            !check_map(before, *port, reports, Mode::dynamic, map).empty())
            continue;
        ++perturbed;

        MapResult shifted = map;
        shifted.grants.back().start += 1;
        EXPECT_FALSE(check_map(before, *port, reports, Mode::dynamic, shifted).empty()) << seed;

        MapResult grown = map;
        PortState grown_after = *port;
        Grant &last = grown.grants.back();
        last.size += 1;
        last.g3 += 1;
        grown.end += 1;
        grown.idle -= 1;
        grown_after.context[last.slot].last_grant = last.size;
        EXPECT_FALSE(check_map(before, grown_after, reports, Mode::dynamic, grown).empty()) << seed;

        MapResult swapped = map;
        std::swap(swapped.grants.front(), swapped.grants.back());
        EXPECT_FALSE(check_map(before, *port, reports, Mode::dynamic, swapped).empty()) << seed;

        PortState moved = *port;
        moved.rotating_start = static_cast<uint16_t>((moved.rotating_start + 1) % kSlots);
        EXPECT_FALSE(check_map(before, moved, reports, Mode::dynamic, map).empty()) << seed;
    }
    EXPECT_GE(perturbed, 100);
}

// many small onus, and all demand on one Alloc-ID

std::unique_ptr<PortState> small_onu_port(uint16_t capacity)
{
    auto port = make_port(512, capacity, 16);
    for (int s = 0; s < 512; ++s)
        set_slot(*port, s, static_cast<uint16_t>(s / 4), s % 4 == 0,
                 make_sla(0, 0, 4000, 0, false));
    return port;
}

TEST(alloc_overhead_many_onus, FrameTooShortForAllOfThem)
{
    // 128 onus of four slots (F = A = 0, M 1000 words), d 10 each: an onu
    // needs 40 + 16 = 56 words
    // pass 1 grants nothing and reserves 128 * 16 = 2048 > C, so S2 = 0
    // pass 3: 35 onus fit in 1960 words, the 36th is charged with 40 left
    // and gets 10, 10 and 4 words; 143 records and end = 2000
    // the next start is the onu after the partial one: 144, 288, 432, and
    // then 64 after the sweep from 432 wraps through onus 0 to 15
    auto port = small_onu_port(2000);
    Reports reports{};
    for (int s = 0; s < 512; ++s)
        reports[s] = Report{true, 10};
    const uint16_t starts[] = {144, 288, 432, 64};
    uint16_t start = 0;
    for (uint16_t next : starts) {
        MapResult map = checked_compute(*port, reports);
        ASSERT_EQ(map.grants.size(), 143u);
        EXPECT_EQ(map.end, 2000u);
        EXPECT_EQ(map.idle, 0u);
        EXPECT_EQ(map.grants.front().slot, start);
        EXPECT_EQ(map.grants.front().start, 16);
        const Grant &last = map.grants.back();
        EXPECT_EQ(last.slot, (start + 142) % 512);
        EXPECT_EQ(last.size, 4);
        EXPECT_EQ(last.start, 1996);
        EXPECT_EQ(port->rotating_start, next);
        start = next;
    }
}

TEST(alloc_overhead_many_onus, FrameLongEnoughForAll)
{
    // 128 * (40 + 16) = 7168 words, every slot gets its 10
    auto port = small_onu_port(38880);
    Reports reports{};
    for (int s = 0; s < 512; ++s)
        reports[s] = Report{true, 10};
    MapResult map = checked_compute(*port, reports);
    EXPECT_EQ(map.grants.size(), 512u);
    EXPECT_EQ(map.end, 7168u);
    EXPECT_EQ(map.idle, 38880u - 7168u);
    EXPECT_EQ(port->rotating_start, 0);
}

TEST(alloc_overhead_many_onus, RandomDemandOverManyFrames)
{
    for (uint16_t capacity : {uint16_t(2000), uint16_t(9720)}) {
        auto port = small_onu_port(capacity);
        for (int s = 0; s < 512; ++s)
            port->sla[s] = make_sla(s % 7 == 0 ? 4 : 0, s % 5 == 0 ? 6 : 0, 4 * (s % 50) + 3,
                                    uint8_t(s % 9), s % 3 == 0);
        Draw draw(capacity);
        for (int frame = 0; frame < 40; ++frame) {
            Reports reports{};
            for (int s = 0; s < 512; ++s)
                reports[s] = Report{draw.chance(0.6), draw.range(0, 60)};
            MapResult map = checked_compute(*port, reports);
            ASSERT_LE(map.end, capacity);
        }
    }
}

std::unique_ptr<PortState> single_demand_port(const SlaWord &sla)
{
    auto port = make_port(512, 38880, 16);
    for (int s = 0; s < 512; ++s)
        set_slot(*port, s, static_cast<uint16_t>(s / 4), s % 4 == 0,
                 make_sla(0, 0, 4000, 10, true));
    port->sla[301] = sla;
    return port;
}

TEST(alloc_overhead_one_alloc, UnweightedSlotTakesTheWholeFrame)
{
    // slot 301 of the onu at 300: resv 16, pass 3 charges 16 and grants
    // 38864; the next start is 304, and from 304 the onu at 300 is the last
    // of the sweep, so the start then stays
    auto port = single_demand_port(make_sla(0, 0, 4 * 38880, 0, false));
    Reports reports{};
    reports[301] = Report{true, 0xFFFFFF};
    for (uint16_t next : {uint16_t(304), uint16_t(304)}) {
        MapResult map = checked_compute(*port, reports);
        ASSERT_EQ(map.grants.size(), 1u);
        EXPECT_EQ(map.grants[0].slot, 301);
        EXPECT_EQ(map.grants[0].start, 16);
        EXPECT_EQ(map.grants[0].size, 38864);
        EXPECT_EQ(map.grants[0].g3, 38864);
        EXPECT_EQ(map.end, 38880u);
        EXPECT_EQ(port->rotating_start, next);
    }
}

TEST(alloc_overhead_one_alloc, NonAssuredWithWeightOneTakesTheWholeFrame)
{
    // W = 1, R = 2^24, g2 = S2 = 38880 - 16
    auto port = single_demand_port(make_sla(0, 0, 4 * 38880, 1, true));
    Reports reports{};
    reports[301] = Report{true, 0xFFFFFF};
    MapResult map = checked_compute(*port, reports);
    ASSERT_EQ(map.grants.size(), 1u);
    EXPECT_EQ(map.grants[0].g2, 38864);
    EXPECT_EQ(map.end, 38880u);
    EXPECT_EQ(port->rotating_start, 0);
}

TEST(alloc_idle_nonassured, PassThreeTakesTheWordLeftByTheFloor)
{
    // W = 255, R = floor(2^24 / 255) = 65793, 255 * R = 2^24 - 1, so
    // g2 = floor(S2 (2^24 - 1) / 2^24) = S2 - 1 = 38863; pass 3 gives the
    // last word to the charged onu, and the next start is 304
    auto port = single_demand_port(make_sla(0, 0, 4 * 38880, 255, true));
    Reports reports{};
    reports[301] = Report{true, 0xFFFFFF};
    MapResult map = checked_compute(*port, reports);
    ASSERT_EQ(map.grants.size(), 1u);
    EXPECT_EQ(map.grants[0].g2, 38863);
    EXPECT_EQ(map.grants[0].g3, 1);
    EXPECT_EQ(map.end, 38880u);
    EXPECT_EQ(map.idle, 0u);
    EXPECT_EQ(port->rotating_start, 304);
}

TEST(alloc_overhead_one_alloc, DemandBelowCapacityIsMetExactly)
{
    auto port = single_demand_port(make_sla(0, 0, 4 * 38880, 0, false));
    Reports reports{};
    reports[301] = Report{true, 1000};
    MapResult map = checked_compute(*port, reports);
    ASSERT_EQ(map.grants.size(), 1u);
    EXPECT_EQ(map.grants[0].size, 1000);
    EXPECT_EQ(map.end, 1016u);
    EXPECT_EQ(map.idle, 38880u - 1016u);
}

// charged onu at the start of pass 3

TEST(PassThree, ChargedOnuAtTheStartTakesTheRemainder)
{
    // after pass 2 rem = 60; slot 0 (charged, 100 unmet) takes all 60 and
    // slot 1 (uncharged, 10 unmet, h = 8) waits; nothing is idle
    auto port = make_port(2, 100, 8);
    set_slot(*port, 0, 1, true, make_sla(128, 0, 4000, 0, false));
    set_slot(*port, 1, 2, true, make_sla(0, 0, 4000, 0, false));
    Reports reports{};
    reports[0] = Report{true, 132};
    reports[1] = Report{true, 10};
    MapResult map = checked_compute(*port, reports);
    ASSERT_EQ(map.grants.size(), 1u);
    EXPECT_EQ(map.grants[0].slot, 0);
    EXPECT_EQ(map.grants[0].g1, 32);
    EXPECT_EQ(map.grants[0].g3, 60);
    EXPECT_EQ(map.idle, 0u);
    EXPECT_EQ(port->rotating_start, 1);

    // the next frame starts at slot 1, which is served first
    map = checked_compute(*port, reports);
    ASSERT_EQ(map.grants.size(), 2u);
    EXPECT_EQ(map.grants[0].slot, 1);
    EXPECT_EQ(map.grants[0].g3, 10);
    EXPECT_EQ(map.grants[1].g3, 42);
    EXPECT_EQ(map.idle, 0u);
}

// provisioning

TEST(Provisioning, RotatingStartClearsOnlyWhenNChanges)
{
    auto port = make_port(8, 1000, 4);
    port->rotating_start = 4;
    PortConfig config = port->config;
    config.capacity = 900;
    config.overhead = 7;
    config.poll_interval = 3;
    config.poll_words = 2;
    config.static_mode = true;
    apply_config(*port, config);
    EXPECT_EQ(port->rotating_start, 4);
    EXPECT_EQ(port->config.capacity, 900);
    EXPECT_EQ(port->config.overhead, 7);
    EXPECT_EQ(port->config.poll_interval, 3);
    EXPECT_EQ(port->config.poll_words, 2);
    EXPECT_TRUE(port->config.static_mode);

    config.n = 6;
    apply_config(*port, config);
    EXPECT_EQ(port->config.n, 6);
    EXPECT_EQ(port->rotating_start, 0);
}

// timeline marks

TEST(Timeline, FirstOfOnuMarksTheRecordThatCarriesTheOverhead)
{
    // onu A = s0 s1 with only s1 granted, onu B = s2 s3
    // s1 at 4 (t 9), s2 at 13 (t 16), s3 at 16 (t 18)
    auto port = make_port(4, 100, 4);
    set_slot(*port, 0, 1, true, make_sla(0, 0, 400, 0, false));
    set_slot(*port, 1, 1, false, make_sla(20, 0, 400, 0, false));
    set_slot(*port, 2, 2, true, make_sla(12, 0, 400, 0, false));
    set_slot(*port, 3, 2, false, make_sla(8, 0, 400, 0, false));
    MapResult map = checked_compute(*port, Reports{});
    ASSERT_EQ(map.grants.size(), 3u);
    EXPECT_EQ(map.grants[0].start, 4);
    EXPECT_EQ(map.grants[1].start, 13);
    EXPECT_EQ(map.grants[2].start, 16);
    EXPECT_EQ(map.end, 18u);
    EXPECT_TRUE(map.grants[0].first_of_onu);
    EXPECT_TRUE(map.grants[1].first_of_onu);
    EXPECT_FALSE(map.grants[2].first_of_onu);
}

// silent Alloc-IDs and polling

std::set<int> grant_frames(PortState &port, int slot, int frames,
                           const std::function<Reports(int)> &reports_of, uint16_t expected_size,
                           bool expect_poll)
{
    std::set<int> granted;
    for (int frame = 1; frame <= frames; ++frame) {
        MapResult map = checked_compute(port, reports_of(frame));
        if (const Grant *g = find_grant(map, slot)) {
            granted.insert(frame);
            EXPECT_EQ(g->size, expected_size) << "frame " << frame;
            EXPECT_EQ(g->poll, expect_poll) << "frame " << frame;
            EXPECT_TRUE(g->report_request) << "frame " << frame;
        }
    }
    return granted;
}

TEST(SilentAllocId, NeverRegainsAnOldDemand)
{
    // reports 300 in frame 1 and is then silent for 40 frames, ten times the
    // window tag period; after its grant of 300 it is only polled, in frames
    // 10, 19, 28 and 37, one word each
    for (bool present_with_zero : {false, true}) {
        auto port = make_port(2, 1000, 4);
        set_slot(*port, 0, 1, true, make_sla(0, 0, 2000, 0, false));
        set_slot(*port, 1, 2, true, make_sla(8, 0, 400, 0, false));
        auto reports_of = [&](int frame) {
            Reports reports{};
            if (frame == 1)
                reports[0] = Report{true, 300};
            else if (present_with_zero)
                reports[0] = Report{true, 0};
            return reports;
        };
        MapResult first = checked_compute(*port, reports_of(1));
        const Grant *g = find_grant(first, 0);
        ASSERT_NE(g, nullptr);
        EXPECT_EQ(g->size, 300);
        std::set<int> polled;
        for (int frame = 2; frame <= 41; ++frame) {
            MapResult map = checked_compute(*port, reports_of(frame));
            if (const Grant *later = find_grant(map, 0)) {
                polled.insert(frame);
                EXPECT_EQ(later->size, 1) << "frame " << frame;
                EXPECT_TRUE(later->poll) << "frame " << frame;
            }
        }
        EXPECT_EQ(polled, (std::set<int>{10, 19, 28, 37})) << "present " << present_with_zero;
    }
}

TEST(alloc_poll_starved, PolledEveryNinthFrameWithTheDefaults)
{
    // F = 0, A = 10 words, d = 0: want = 0 every frame; ages 0, 1, .. 8 are
    // read in frames 1 to 9, so frames 9, 18, .. 99 carry one-word polls
    auto port = make_port(1, 500, 6);
    EXPECT_EQ(port->config.poll_interval, 8);
    EXPECT_EQ(port->config.poll_words, 1);
    set_slot(*port, 0, 1, true, make_sla(0, 40, 400, 0, false));
    Reports zero{};
    zero[0] = Report{true, 0};
    std::set<int> granted =
        grant_frames(*port, 0, 100, [&](int) { return zero; }, 1, true);
    std::set<int> expected;
    for (int frame = 9; frame <= 100; frame += 9)
        expected.insert(frame);
    EXPECT_EQ(granted, expected);
}

TEST(Polling, IntervalAndSizeFollowTheProvisioning)
{
    // interval 3, poll_words 2: ages 0 .. 3 in frames 1 to 4, polls in 4, 8, ..
    auto port = make_port(1, 500, 6);
    port->config.poll_interval = 3;
    port->config.poll_words = 2;
    set_slot(*port, 0, 1, true, make_sla(0, 40, 400, 0, false));
    std::set<int> granted =
        grant_frames(*port, 0, 40, [](int) { return Reports{}; }, 2, true);
    std::set<int> expected;
    for (int frame = 4; frame <= 40; frame += 4)
        expected.insert(frame);
    EXPECT_EQ(granted, expected);
}

TEST(Polling, OffWhenIntervalIsZero)
{
    auto port = make_port(1, 500, 6);
    port->config.poll_interval = 0;
    set_slot(*port, 0, 1, true, make_sla(0, 40, 400, 0, false));
    std::set<int> granted =
        grant_frames(*port, 0, 300, [](int) { return Reports{}; }, 1, true);
    EXPECT_TRUE(granted.empty());
    EXPECT_EQ(port->context[0].poll_age, 255);
}

}
}
