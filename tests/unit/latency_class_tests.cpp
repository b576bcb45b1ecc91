#include "port_setup.hpp"

#include <gtest/gtest.h>

#include <set>

namespace dba::test {
namespace {

SlaWord make_lb_sla(uint32_t f, uint32_t a, uint32_t m, uint8_t w, bool na = false)
{
    SlaWord sla = make_sla(f, a, m, w, na);
    sla.lb = true;
    return sla;
}

void expect_grant(const MapResult &map, int slot, uint32_t g1, uint32_t g2, uint32_t g3)
{
    const Grant *g = find_grant(map, slot);
    ASSERT_NE(g, nullptr) << "no record for slot " << slot;
    EXPECT_EQ(g->g1, g1) << "slot " << slot;
    EXPECT_EQ(g->g2, g2) << "slot " << slot;
    EXPECT_EQ(g->g3, g3) << "slot " << slot;
    EXPECT_EQ(g->size, g1 + g2 + g3) << "slot " << slot;
}

void expect_counts(const LatencyBoundCounts &counts, uint32_t credit_words, uint32_t shortfalls)
{
    EXPECT_EQ(counts.credit_words, credit_words);
    EXPECT_EQ(counts.shortfalls, shortfalls);
}

// provisioning rule of the class, the host's admission condition, which the
// engine does not check
struct ProvisioningRule {
    uint32_t words = 0;
    bool fixed_on_class_slots = true;
};

ProvisioningRule provisioning_rule(const PortState &port)
{
    ProvisioningRule rule;
    const std::vector<int> onu = onu_starts(port);
    std::set<int> onus;
    for (int s = 0; s < port.config.n; ++s) {
        if (!port.id[s].valid)
            continue;
        const SlaWord &sla = port.sla[s];
        rule.words += (sla.f + 3) / 4 + (sla.a + 3) / 4 + bucket_depth(sla);
        if (sla.f == 0 && port.config.poll_interval != 0)
            rule.words += port.config.poll_words;

        // F_int of at least 1 gives a class slot a report in every map
        if (sla.lb && sla.f < 4)
            rule.fixed_on_class_slots = false;
        onus.insert(onu[s]);
    }
    rule.words += port.config.overhead * static_cast<uint32_t>(onus.size());
    return rule;
}

bool within_rule(const PortState &port)
{
    const ProvisioningRule rule = provisioning_rule(port);
    return rule.fixed_on_class_slots && rule.words <= port.config.capacity;
}

TEST(latency_class_refill, SilentFramesFillTheBucketUpToTheDepth)
{
    // A 100 gives 25 words a frame, w 1 gives D 64
    auto port = make_port(1, 1000, 0);
    set_slot(*port, 0, 1, true, make_lb_sla(0, 100, 4000, 1));
    Reports silent{};

    const uint32_t expected[] = {25, 50, 64, 64, 64};
    for (int k = 0; k < 5; ++k) {
        MapResult map = checked_compute(*port, silent);
        EXPECT_TRUE(map.grants.empty()) << "frame " << k + 1;
        EXPECT_EQ(port->context[0].bucket, expected[k]) << "frame " << k + 1;
        EXPECT_EQ(port->context[0].poll_age, k + 1);
    }

    // credit 25 + 64 covers a burst of 89 exactly and empties the bucket
    Reports burst{};
    burst[0] = Report{true, 89};
    MapResult map = checked_compute(*port, burst);
    expect_grant(map, 0, 89, 0, 0);
    EXPECT_EQ(port->context[0].bucket, 0u);
}

TEST(latency_class_burst, BurstWithinCreditIsGrantedWholeInOneMap)
{
    // slot 0 in the class with b 100 and D 128, slot 1 assured only, same
    // rates: A_int 25 and M_int 1000
    auto port = make_port(2, 1000, 4);
    set_slot(*port, 0, 1, true, make_lb_sla(0, 100, 4000, 2));
    set_slot(*port, 1, 2, true, make_sla(0, 100, 4000, 2, false));
    port->context[0].bucket = 100;
    Reports reports{};
    reports[0] = Report{true, 120};
    reports[1] = Report{true, 120};

    // slot 0: credit 125, all 120 in g1, b' = 100 + 25 - 120
    // slot 1: g1 25, the other 95 from pass 3
    MapResult map = checked_compute(*port, reports);
    ASSERT_EQ(map.grants.size(), 2u);
    expect_grant(map, 0, 120, 0, 0);
    expect_grant(map, 1, 25, 0, 95);
    EXPECT_EQ(map.grants[0].start, 4);
    EXPECT_EQ(map.grants[1].start, 128);
    EXPECT_EQ(map.end, 248u);
    EXPECT_EQ(port->context[0].bucket, 5u);
    EXPECT_EQ(port->context[1].bucket, 0u);

    // silent frame refills 25
    map = checked_compute(*port, Reports{});
    EXPECT_TRUE(map.grants.empty());
    EXPECT_EQ(port->context[0].bucket, 30u);

    // credit 55 against d 40, b' = 30 + 25 - 40
    Reports second{};
    second[0] = Report{true, 40};
    map = checked_compute(*port, second);
    expect_grant(map, 0, 40, 0, 0);
    EXPECT_EQ(port->context[0].bucket, 15u);
}

TEST(latency_class_burst, BurstAboveCreditTakesTheRestInPassThree)
{
    // F_int 2, A_int 10, M_int 200, b 30, D 64: credit 40, want 42
    auto port = make_port(1, 80, 4);
    set_slot(*port, 0, 1, true, make_lb_sla(8, 40, 800, 1));
    port->context[0].bucket = 30;
    Reports reports{};
    reports[0] = Report{true, 100};

    // rem 80 - 4 - 42 = 34 left, u = 100 - 42 = 58, so g3 = 34
    MapResult map = checked_compute(*port, reports);
    expect_grant(map, 0, 42, 0, 34);
    EXPECT_EQ(map.grants[0].start, 4);
    EXPECT_EQ(map.end, 80u);
    EXPECT_EQ(map.idle, 0u);

    // a_used = 42 - 2 = 40, the whole credit; g3 draws nothing
    EXPECT_EQ(port->context[0].bucket, 0u);
    expect_counts(map.latency_bound, 40, 1);
    expect_counts(port->latency_bound_totals, 40, 1);
}

TEST(latency_class_clamp, BucketAboveALoweredDepthIsReadAsTheDepth)
{
    // b 500 left from a deeper provisioning, now w 1 and D 64; A_int 10
    auto port = make_port(2, 1000, 0);
    set_slot(*port, 0, 1, true, make_lb_sla(0, 40, 4000, 1));
    set_slot(*port, 1, 2, true, make_lb_sla(0, 40, 4000, 1));
    port->context[0].bucket = 500;
    port->context[1].bucket = 500;
    Reports reports{};
    reports[0] = Report{true, 200};

    // slot 0: credit 64 + 10, u = 200 - 74 to pass 3, b' = 0
    // slot 1: silent, b' = min(64 + 10, 64)
    MapResult map = checked_compute(*port, reports);
    ASSERT_EQ(map.grants.size(), 1u);
    expect_grant(map, 0, 74, 0, 126);
    EXPECT_EQ(port->context[0].bucket, 0u);
    EXPECT_EQ(port->context[1].bucket, 64u);
}

TEST(latency_class_clamp, AllOnesFieldIsReadAsTheDeepestBucket)
{
    // b 1,048,575 stored, w 255 and D 16,320; A_int 10, M_int 20,000
    auto port = make_port(2, 38880, 0);
    set_slot(*port, 0, 1, true, make_lb_sla(0, 40, 80000, 255));
    set_slot(*port, 1, 2, true, make_lb_sla(0, 40, 80000, 255));
    port->context[0].bucket = 0xFFFFF;
    port->context[1].bucket = 0xFFFFF;
    Reports reports{};
    reports[0] = Report{true, 20000};

    // slot 0: credit 16,330, u = 20,000 - 16,330
    MapResult map = checked_compute(*port, reports);
    expect_grant(map, 0, 16330, 0, 3670);
    EXPECT_EQ(port->context[0].bucket, 0u);
    EXPECT_EQ(port->context[1].bucket, 16320u);

    // bits 63:58 of the written word stay 0
    EXPECT_EQ(pack_context(port->context[1]) >> 58, 0u);
    EXPECT_EQ(pack_context(port->context[1]) >> 44, 16320u);
}

TEST(latency_class_depth, ZeroWeightBehavesAsAssuredOnly)
{
    // D 0: slot 0 in the class with a stale b 300, slot 1 assured only
    auto port = make_port(2, 1000, 0);
    set_slot(*port, 0, 1, true, make_lb_sla(0, 40, 4000, 0));
    set_slot(*port, 1, 2, true, make_sla(0, 40, 4000, 0, false));
    port->context[0].bucket = 300;
    Reports reports{};
    reports[0] = Report{true, 50};
    reports[1] = Report{true, 50};

    MapResult map = checked_compute(*port, reports);
    expect_grant(map, 0, 10, 0, 40);
    expect_grant(map, 1, 10, 0, 40);
    EXPECT_EQ(port->context[0].bucket, 0u);

    // silent frame banks nothing
    checked_compute(*port, Reports{});
    EXPECT_EQ(port->context[0].bucket, 0u);

    map = checked_compute(*port, reports);
    expect_grant(map, 0, 10, 0, 40);
    expect_grant(map, 1, 10, 0, 40);
    EXPECT_EQ(port->context[0].bucket, 0u);
}

TEST(latency_class_pass_two, NonAssuredFlagGivesNoWeightedShare)
{
    // slot 0 in the class with na 1 and w 255, slot 1 non-assured with w 1,
    // both with d 500 and M_int 1000
    auto port = make_port(2, 300, 0);
    set_slot(*port, 0, 1, true, make_lb_sla(0, 40, 4000, 255, true));
    set_slot(*port, 1, 2, true, make_sla(0, 0, 4000, 1, true));
    Reports reports{};
    reports[0] = Report{true, 500};
    reports[1] = Report{true, 500};

    // pass 1: slot 0 g1 10, rem 290; W = 1 alone, so R = 2^24 and slot 1
    // takes all of S2 = 290. Had slot 0 added 255, slot 1 would get
    // (290 * 65536) >> 24 = 1.
    MapResult map = checked_compute(*port, reports);
    ASSERT_EQ(map.grants.size(), 2u);
    expect_grant(map, 0, 10, 0, 0);
    expect_grant(map, 1, 0, 290, 0);
    EXPECT_EQ(map.end, 300u);
    EXPECT_EQ(port->context[0].bucket, 0u);
}

TEST(latency_class_polling, PollingGrantLeavesTheBucket)
{
    // poll_age 8 and nothing reported: want 0, so the slot is polled with
    // 3 words; b 20, A_int 10, D 64
    auto port = make_port(1, 1000, 2);
    port->config.poll_words = 3;
    set_slot(*port, 0, 1, true, make_lb_sla(0, 40, 4000, 1));
    port->context[0].bucket = 20;
    port->context[0].poll_age = 8;

    MapResult map = checked_compute(*port, Reports{});
    expect_grant(map, 0, 3, 0, 0);
    EXPECT_TRUE(map.grants[0].poll);
    EXPECT_EQ(map.grants[0].start, 2);
    EXPECT_EQ(port->context[0].bucket, 30u);
    EXPECT_EQ(port->context[0].poll_age, 0);
    expect_counts(map.latency_bound, 0, 0);

    // a report of 0 after the poll: no grant, the bucket keeps filling
    Reports empty{};
    empty[0] = Report{true, 0};
    map = checked_compute(*port, empty);
    EXPECT_TRUE(map.grants.empty());
    EXPECT_EQ(port->context[0].bucket, 40u);
    expect_counts(port->latency_bound_totals, 0, 0);
}

TEST(latency_class_burst, MaximumRateClampsTheBurst)
{
    // F_int 5, A_int 10, M_int 50, b 200, D 256: credit 210, so
    // want = min(5 + 150, 50)
    auto port = make_port(1, 1000, 0);
    set_slot(*port, 0, 1, true, make_lb_sla(20, 40, 200, 4));
    port->context[0].bucket = 200;
    Reports reports{};
    reports[0] = Report{true, 150};

    // M_int is met, u = 0 and nothing in pass 3; a_used = 50 - 5
    MapResult map = checked_compute(*port, reports);
    expect_grant(map, 0, 50, 0, 0);
    EXPECT_EQ(port->context[0].bucket, 165u);
    expect_counts(map.latency_bound, 45, 0);
}

TEST(latency_class_static, StaticComputationHoldsTheBucket)
{
    // F_int 5, A_int 10; slot 1 has M_int 12 and a stored b above its D
    auto port = make_port(2, 1000, 0);
    port->config.static_mode = true;
    set_slot(*port, 0, 1, true, make_lb_sla(20, 40, 4000, 1));
    set_slot(*port, 1, 2, true, make_lb_sla(20, 40, 48, 1));
    port->context[0].bucket = 50;
    port->context[1].bucket = 100;
    Reports reports{};
    reports[0] = Report{true, 500};
    reports[1] = Report{true, 500};

    MapResult map = checked_compute(*port, reports, Mode::static_host);
    ASSERT_EQ(map.grants.size(), 2u);
    expect_grant(map, 0, 15, 0, 0);
    expect_grant(map, 1, 12, 0, 0);
    EXPECT_FALSE(map.grants[0].report_request);
    EXPECT_EQ(port->context[0].bucket, 50u);
    EXPECT_EQ(port->context[1].bucket, 64u);

    // link loss computes the same way
    port->config.static_mode = false;
    map = checked_compute(*port, reports, Mode::static_loss);
    expect_grant(map, 0, 15, 0, 0);
    expect_grant(map, 1, 12, 0, 0);
    EXPECT_EQ(port->context[0].bucket, 50u);
    EXPECT_EQ(port->context[1].bucket, 64u);
    expect_counts(port->latency_bound_totals, 0, 0);
}

TEST(latency_class_write_back, SlotsOutsideTheClassWriteBucketZero)
{
    // slot 1 is invalid with lb set, slot 3 is at n and is not read
    auto port = make_port(3, 1000, 0);
    set_slot(*port, 0, 1, true, make_sla(0, 40, 4000, 0, false));
    set_slot(*port, 1, 2, true, make_lb_sla(0, 40, 4000, 1));
    set_slot(*port, 2, 3, true, make_sla(0, 40, 4000, 0, false));
    set_slot(*port, 3, 4, true, make_lb_sla(0, 40, 4000, 1));
    port->id[1].valid = false;
    port->context[0].bucket = 777;
    port->context[1].bucket = 777;
    port->context[1].poll_age = 5;
    port->context[2].bucket = 0xFFFFF;
    port->context[3].bucket = 777;
    Reports reports{};
    reports[0] = Report{true, 30};
    reports[1] = Report{true, 30};

    MapResult map = checked_compute(*port, reports);
    ASSERT_EQ(map.grants.size(), 1u);
    expect_grant(map, 0, 10, 0, 20);
    EXPECT_EQ(port->context[0].bucket, 0u);
    EXPECT_EQ(pack_context(port->context[1]), 0u);
    EXPECT_EQ(port->context[2].bucket, 0u);
    EXPECT_EQ(port->context[3].bucket, 777u);
}

TEST(latency_class_refill, FractionOfTheAssuredRateIsCarried)
{
    // A 10 quarter words: A_int runs 2, 3, 2, 3 with frac_a 2, 0, 2, 0
    auto port = make_port(1, 1000, 0);
    set_slot(*port, 0, 1, true, make_lb_sla(0, 10, 4000, 1));

    const uint32_t bucket[] = {2, 5, 7, 10};
    const uint8_t fraction[] = {2, 0, 2, 0};
    for (int k = 0; k < 4; ++k) {
        checked_compute(*port, Reports{});
        EXPECT_EQ(port->context[0].bucket, bucket[k]) << "frame " << k + 1;
        EXPECT_EQ(port->context[0].frac_a, fraction[k]) << "frame " << k + 1;
    }

    // A_int 2 again: credit 12, u = 100 - 12 to pass 3
    Reports burst{};
    burst[0] = Report{true, 100};
    MapResult map = checked_compute(*port, burst);
    expect_grant(map, 0, 12, 0, 88);
    EXPECT_EQ(port->context[0].bucket, 0u);
    EXPECT_EQ(port->context[0].frac_a, 2);

    checked_compute(*port, Reports{});
    EXPECT_EQ(port->context[0].bucket, 3u);
    EXPECT_EQ(port->context[0].frac_a, 0);
}

TEST(latency_class_guarantee, EveryClassOnOnePortUnderTheProvisioningRule)
{
    // slot 0 fixed (F_int 25), slot 1 assured (A 162, A_int 40 or 41),
    // slot 2 non-assured (w 10), slot 3 best effort, slot 4 in the class
    // (F_int 1, A 82, A_int 20 or 21, D 128), each its own ONU
    auto port = make_port(5, 1000, 4);
    set_slot(*port, 0, 1, true, make_sla(100, 0, 100, 0, false));
    set_slot(*port, 1, 2, true, make_sla(0, 162, 400, 0, false));
    set_slot(*port, 2, 3, true, make_sla(0, 0, 2000, 10, true));
    set_slot(*port, 3, 4, true, make_sla(0, 0, 4000, 0, false));
    set_slot(*port, 4, 5, true, make_lb_sla(4, 82, 2000, 2));

    // rule: 25 + 41 + 1 + 21 rates, D 128, three slots with F = 0 polled
    // at 1 word, five ONUs at h 4
    const ProvisioningRule rule = provisioning_rule(*port);
    ASSERT_EQ(rule.words, 25u + 41 + 1 + 21 + 128 + 3 * 1 + 5 * 4);
    ASSERT_TRUE(rule.fixed_on_class_slots);
    ASSERT_TRUE(within_rule(*port));

    Reports quiet{};
    quiet[1] = Report{true, 1000};
    quiet[2] = Report{true, 1000};
    quiet[3] = Report{true, 1000};
    Reports burst = quiet;
    burst[4] = Report{true, 140};

    // frame 1: pass 1 leaves 922 and resv 8, S2 = 914, R = 1677721 gives
    // slot 2 (914 * 10 * R) >> 24 = 913 capped at u = 500; pass 3 gives
    // slot 1 its 60 and slot 3 the last 354
    MapResult map = checked_compute(*port, quiet);
    ASSERT_EQ(map.grants.size(), 5u);
    expect_grant(map, 0, 25, 0, 0);
    expect_grant(map, 1, 40, 0, 60);
    expect_grant(map, 2, 0, 500, 0);
    expect_grant(map, 3, 0, 0, 354);
    expect_grant(map, 4, 1, 0, 0);
    EXPECT_EQ(map.grants[3].start, 641);
    EXPECT_EQ(map.grants[4].start, 999);
    EXPECT_EQ(map.end, 1000u);
    EXPECT_EQ(port->rotating_start, 4);
    EXPECT_EQ(port->context[4].bucket, 20u);

    // six frames without a report bank at least 6 * floor(82 / 4) = 120, so
    // every seventh frame a burst of 20 + 120 is met in g1 with F_int 1
    uint64_t assured = 40;
    int failures = 0;
    for (int k = 2; k <= 700 && failures < 5; ++k) {
        const bool bursting = k % 7 == 0;
        map = checked_compute(*port, bursting ? burst : quiet);
        const Grant *fixed = find_grant(map, 0);
        const Grant *assured_grant = find_grant(map, 1);
        const Grant *bound = find_grant(map, 4);
        if (!fixed || fixed->g1 != 25 || !assured_grant || !bound) {
            ADD_FAILURE() << "frame " << k << ": fixed, assured or class slot without its grant";
            ++failures;
            continue;
        }
        assured += assured_grant->g1;
        if (4 * assured + 4 < uint64_t(162) * k) {
            ADD_FAILURE() << "frame " << k << ": assured slot at " << assured << " words";
            ++failures;
        }
        const uint32_t expected = bursting ? 141 : 1;
        if (bound->g1 != expected || bound->g2 != 0 || bound->g3 != 0 || bound->poll) {
            ADD_FAILURE() << "frame " << k << ": class slot granted " << bound->g1 << "/"
                          << bound->g2 << "/" << bound->g3 << ", expected g1 " << expected;
            ++failures;
        }
    }

    // A_int sums to floor(162 k / 4) with no fraction carried in; 100
    // bursts of 140 words from credit and never a shortfall
    EXPECT_EQ(assured, uint64_t(162) * 700 / 4);
    expect_counts(port->latency_bound_totals, 100 * 140, 0);
}

TEST(latency_class_guarantee, RuleNeedsAFixedRateOnEverySlotInTheClass)
{
    auto port = make_port(2, 1000, 4);
    set_slot(*port, 0, 1, true, make_sla(0, 40, 4000, 0, false));
    set_slot(*port, 1, 2, true, make_lb_sla(3, 40, 4000, 1));
    EXPECT_FALSE(within_rule(*port));

    port->sla[1].f = 4;
    EXPECT_TRUE(within_rule(*port));

    // an invalid slot in the class is not provisioned
    port->sla[1].f = 0;
    port->id[1].valid = false;
    EXPECT_TRUE(within_rule(*port));
}

TEST(latency_class_guarantee, BrokenRuleCutsALaterAssuredRate)
{
    // slot 0 in the class: F_int 1, A_int 1,000, D 8,192, M_int 9,720;
    // slot 1 assured only: A_int = M_int = 8,000; C 9,720, h 32
    auto port = make_port(2, 9720, 32);
    set_slot(*port, 0, 1, true, make_lb_sla(4, 4000, 38880, 128));
    set_slot(*port, 1, 2, true, make_sla(0, 32000, 32000, 0, false));

    // rates, poll word and overhead fit C, and D breaks the rule
    const ProvisioningRule rule = provisioning_rule(*port);
    EXPECT_TRUE(rule.fixed_on_class_slots);
    EXPECT_EQ(rule.words, 1001u + 8000 + 8192 + 1 + 2 * 32);
    EXPECT_EQ(rule.words - 8192, 9066u);
    EXPECT_FALSE(within_rule(*port));

    // nine frames with slot 0 silent fill its bucket to min(9,000, 8,192)
    // and give slot 1 all 8,000
    Reports quiet{};
    quiet[1] = Report{true, 8000};
    const uint32_t bucket[] = {1000, 2000, 3000, 4000, 5000, 6000, 7000, 8000, 8192};
    for (int k = 0; k < 9; ++k) {
        MapResult map = checked_compute(*port, quiet);
        expect_grant(map, 0, 1, 0, 0);
        expect_grant(map, 1, 8000, 0, 0);
        EXPECT_EQ(map.end, 8065u);
        EXPECT_EQ(port->context[0].bucket, bucket[k]) << "frame " << k + 1;
    }

    // burst of 9,192 against credit 1,000 + 8,192: g1 9,193 leaves rem 495.
    // Pass 1 runs in slot order, so slot 1 gets 495 - 32 of its 8,000.
    Reports burst = quiet;
    burst[0] = Report{true, 9192};
    MapResult map = checked_compute(*port, burst);
    ASSERT_EQ(map.grants.size(), 2u);
    expect_grant(map, 0, 9193, 0, 0);
    expect_grant(map, 1, 463, 0, 0);
    EXPECT_EQ(map.grants[1].start, 9257);
    EXPECT_EQ(map.end, 9720u);
    EXPECT_EQ(port->context[0].bucket, 0u);

    // the cut slot is outside the class, so no shortfall is counted
    expect_counts(map.latency_bound, 9192, 0);

    // with the bucket spent, slot 1 is whole again
    map = checked_compute(*port, quiet);
    expect_grant(map, 1, 8000, 0, 0);
    EXPECT_EQ(port->context[0].bucket, 1000u);
    expect_counts(port->latency_bound_totals, 9192, 0);
}

TEST(latency_class_counters, CreditWordsAndShortfalls)
{
    // slot 0: credit 40 against d 35, a_used 35, u 0
    // slot 1: F_int 2, credit 40 against d 100, a_used 40, u 58
    // slot 2: polled, a_used 0
    // slot 3: F_int 5, M_int 50 caps the burst, a_used 45, u 0
    // slot 4: assured only with u 490, not counted
    auto port = make_port(5, 2000, 0);
    set_slot(*port, 0, 1, true, make_lb_sla(0, 40, 4000, 1));
    set_slot(*port, 1, 2, true, make_lb_sla(8, 40, 800, 1));
    set_slot(*port, 2, 3, true, make_lb_sla(0, 40, 4000, 1));
    set_slot(*port, 3, 4, true, make_lb_sla(20, 40, 200, 4));
    set_slot(*port, 4, 5, true, make_sla(0, 40, 4000, 0, false));
    port->context[0].bucket = 30;
    port->context[1].bucket = 30;
    port->context[2].bucket = 20;
    port->context[2].poll_age = 8;
    port->context[3].bucket = 200;
    Reports reports{};
    reports[0] = Report{true, 35};
    reports[1] = Report{true, 100};
    reports[3] = Report{true, 150};
    reports[4] = Report{true, 500};

    MapResult map = checked_compute(*port, reports);
    expect_grant(map, 0, 35, 0, 0);
    expect_grant(map, 1, 42, 0, 58);
    expect_grant(map, 2, 1, 0, 0);
    expect_grant(map, 3, 50, 0, 0);
    expect_grant(map, 4, 10, 0, 490);
    EXPECT_EQ(port->context[0].bucket, 5u);
    EXPECT_EQ(port->context[1].bucket, 0u);
    EXPECT_EQ(port->context[2].bucket, 30u);
    EXPECT_EQ(port->context[3].bucket, 165u);
    expect_counts(map.latency_bound, 120, 1);
    expect_counts(port->latency_bound_totals, 120, 1);

    // a silent frame adds nothing to either
    map = checked_compute(*port, Reports{});
    expect_counts(map.latency_bound, 0, 0);
    expect_counts(port->latency_bound_totals, 120, 1);
}

TEST(latency_class_counters, ShortfallFromCapacityCounts)
{
    // three ONUs on C 100 with h 4, every slot within its credit:
    // slot 0: F_int 1, A_int 40, b 64, d 90, want 91
    // slot 1: F_int 1, A_int 10, b 20, d 25, want 26
    // slot 2: F_int 1, A_int 10, b 0, d 5, want 6
    auto port = make_port(3, 100, 4);
    set_slot(*port, 0, 1, true, make_lb_sla(4, 160, 4000, 1));
    set_slot(*port, 1, 2, true, make_lb_sla(4, 40, 4000, 1));
    set_slot(*port, 2, 3, true, make_lb_sla(4, 40, 4000, 1));
    port->context[0].bucket = 64;
    port->context[1].bucket = 20;
    port->latency_bound_totals = LatencyBoundCounts{1000, 7};
    Reports reports{};
    reports[0] = Report{true, 90};
    reports[1] = Report{true, 25};
    reports[2] = Report{true, 5};
    EXPECT_FALSE(within_rule(*port));

    // rem 100 - 4 - 91 = 5, slot 1 is charged 4 and gets 1 word (u 24),
    // and rem 0 is not above h, so slot 2 gets nothing (u 5)
    MapResult map = checked_compute(*port, reports);
    ASSERT_EQ(map.grants.size(), 2u);
    expect_grant(map, 0, 91, 0, 0);
    expect_grant(map, 1, 1, 0, 0);
    EXPECT_EQ(map.end, 100u);

    // a_used 90, 0 and 0, b' = 64 + 40 - 90, 20 + 10 and 0 + 10
    EXPECT_EQ(port->context[0].bucket, 14u);
    EXPECT_EQ(port->context[1].bucket, 30u);
    EXPECT_EQ(port->context[2].bucket, 10u);
    EXPECT_EQ(port->context[2].poll_age, 1);
    expect_counts(map.latency_bound, 90, 2);
    expect_counts(port->latency_bound_totals, 1090, 9);
}

// the map check must itself catch a wrong bucket and a share in pass 2

struct LatencyCheckFixture {
    std::unique_ptr<PortState> before = make_port(2, 300, 0);
    std::unique_ptr<PortState> after;
    Reports reports{};
    MapResult map;

    // slot 0 in the class with na and w 255, b 100: credit 110, all of it in
    // g1 and b' = 0; slot 1 alone in W takes the remaining 190 in pass 2
    LatencyCheckFixture()
    {
        set_slot(*before, 0, 1, true, make_lb_sla(0, 40, 4000, 255, true));
        set_slot(*before, 1, 2, true, make_sla(0, 0, 4000, 1, true));
        before->context[0].bucket = 100;
        reports[0] = Report{true, 500};
        reports[1] = Report{true, 500};
        after = std::make_unique<PortState>(*before);
        after->context[0].bucket = 0;
        after->context[0].last_grant = 110;
        after->context[1].last_grant = 190;
        map.grants.push_back(record(0, 0, 110, 0));
        map.grants.push_back(record(1, 110, 0, 190));
        map.end = 300;
        map.idle = 0;

        // slot 0 draws 110 and keeps u = 390
        map.latency_bound = LatencyBoundCounts{110, 1};
        after->latency_bound_totals = map.latency_bound;
    }

    static Grant record(int slot, uint16_t start, uint16_t g1, uint16_t g2)
    {
        Grant g;
        g.slot = static_cast<uint16_t>(slot);
        g.alloc_id = static_cast<uint16_t>(100 + slot);
        g.burst_profile = static_cast<uint8_t>(slot & 3);
        g.report_request = true;
        g.first_of_onu = true;
        g.start = start;
        g.g1 = g1;
        g.g2 = g2;
        g.size = static_cast<uint16_t>(g1 + g2);
        return g;
    }

    std::vector<std::string> check() const
    {
        return check_map(*before, *after, reports, Mode::dynamic, map);
    }
};

TEST(latency_class_map_check, AcceptsAHandWorkedMap)
{
    LatencyCheckFixture fixture;
    std::vector<std::string> errors = fixture.check();
    EXPECT_TRUE(errors.empty()) << errors.front();
}

TEST(latency_class_map_check, CatchesAWrongBucket)
{
    LatencyCheckFixture fixture;
    fixture.after->context[0].bucket = 1;
    EXPECT_FALSE(fixture.check().empty());

    // a stored value above D must not be written back as it is
    fixture.before->context[0].bucket = 20000;
    fixture.after->context[0].bucket = 20000 - 100;
    EXPECT_FALSE(fixture.check().empty());
}

TEST(latency_class_map_check, CatchesAWrongCount)
{
    // slot 0, left with u = 390 after pass 1, is one shortfall
    LatencyCheckFixture fixture;
    fixture.map.latency_bound.shortfalls = 0;
    fixture.after->latency_bound_totals.shortfalls = 0;
    EXPECT_FALSE(fixture.check().empty());

    // totals that do not advance with the computation
    LatencyCheckFixture stale;
    stale.after->latency_bound_totals = LatencyBoundCounts{};
    EXPECT_FALSE(stale.check().empty());
}

TEST(latency_class_map_check, CatchesAShareInPassTwo)
{
    LatencyCheckFixture fixture;
    fixture.map.grants[0].g2 = 1;
    fixture.map.grants[0].size = 111;
    fixture.map.grants[1].g2 = 189;
    fixture.map.grants[1].size = 189;
    fixture.map.grants[1].start = 111;
    fixture.after->context[0].last_grant = 111;
    fixture.after->context[1].last_grant = 189;
    EXPECT_FALSE(fixture.check().empty());
}

}
}
