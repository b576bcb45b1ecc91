#include "port_setup.hpp"

#include <gtest/gtest.h>

namespace dba::test {
namespace {

// Over k frames the rounded rate X_int sums to floor((X k + carried) / 4),
// where carried is the fraction in the context before the first frame.
enum class Bound { exact, maximum, assured };

struct Watch {
    int slot;
    Bound bound;
    uint32_t rate;
    uint32_t carried;
};

void run_rates(PortState &port, const Reports &reports, int frames, const std::vector<Watch> &watches)
{
    std::vector<uint64_t> sums(watches.size(), 0);
    int failures = 0;
    for (int k = 1; k <= frames && failures < 10; ++k) {
        MapResult map = checked_compute(port, reports);
        ASSERT_LE(map.end, port.config.capacity);
        for (size_t i = 0; i < watches.size(); ++i) {
            const Watch &watch = watches[i];
            if (const Grant *g = find_grant(map, watch.slot))
                sums[i] += g->size;
            uint64_t quarters = 4 * sums[i];
            uint64_t provisioned = uint64_t(watch.rate) * k + watch.carried;
            bool ok = true;
            switch (watch.bound) {
            case Bound::exact:
                ok = quarters == provisioned - provisioned % 4;
                break;
            case Bound::maximum:
                ok = quarters <= provisioned;
                break;
            case Bound::assured:
                ok = quarters + 4 >= uint64_t(watch.rate) * k;
                break;
            }
            if (!ok) {
                ADD_FAILURE() << "slot " << watch.slot << " after " << k << " frames: " << sums[i]
                              << " words against " << watch.rate << " quarter words per frame";
                ++failures;
            }
        }
    }
}

TEST(alloc_rate_rounding, OneMegabitMaximumOverTwoThousandFrames)
{
    // M = 15 quarter words (0.96 Mb/s) on a slot that carries a fraction of
    // 3 in, on an na slot and as a fixed rate, and M = 1 on another slot;
    // demand far above the rate and the frame nearly empty, so every slot
    // gets exactly its rounded maximum
    auto port = make_port(4, 38880, 16);
    set_slot(*port, 0, 1, true, make_sla(0, 0, 15, 0, false));
    set_slot(*port, 1, 2, true, make_sla(0, 0, 15, 1, true));
    set_slot(*port, 2, 3, true, make_sla(0, 0, 1, 0, false));
    set_slot(*port, 3, 4, true, make_sla(15, 0, 15, 0, false));
    port->context[0].frac_m = 3;
    Reports reports{};
    for (int s = 0; s < 3; ++s)
        reports[s] = Report{true, 1000000};
    run_rates(*port, reports, 2000,
              {{0, Bound::exact, 15, 3},
               {0, Bound::maximum, 15, 3},
               {1, Bound::exact, 15, 0},
               {2, Bound::exact, 1, 0},
               {3, Bound::exact, 15, 0}});
}

TEST(alloc_rate_rounding, MaximumNearCapacity)
{
    // M = 4 C - 1: M_int runs 38879, 38880, 38880, 38880 and h = 0 lets the
    // whole frame carry it
    auto port = make_port(1, 38880, 0);
    set_slot(*port, 0, 1, true, make_sla(0, 0, 4 * 38880 - 1, 0, false));
    Reports reports{};
    reports[0] = Report{true, 0xFFFFFF};
    run_rates(*port, reports, 1200, {{0, Bound::exact, 4 * 38880 - 1, 0}});
}

TEST(alloc_rate_rounding, TwoLargeMaximaShareTheFrame)
{
    auto port = make_port(2, 38880, 16);
    set_slot(*port, 0, 1, true, make_sla(0, 0, 4 * 38000 + 3, 0, false));
    set_slot(*port, 1, 2, true, make_sla(0, 0, 4 * 38880, 0, false));
    port->context[1].frac_m = 2;
    Reports reports{};
    reports[0] = Report{true, 0xFFFFFF};
    reports[1] = Report{true, 0xFFFFFF};
    run_rates(*port, reports, 1200,
              {{0, Bound::maximum, 4 * 38000 + 3, 0}, {1, Bound::maximum, 4 * 38880, 2}});
}

TEST(alloc_rate_rounding, AssuredAtLowAndHighRatesUnderContention)
{
    // two hogs with unbounded demand sit ahead of the assured slots, and the
    // assured rates (about 2,607 words in all) fit in C = 9720 with overheads;
    // slots with M = F + A get exactly their rounded rate, the others at
    // least that
    auto port = make_port(8, 9720, 16);
    set_slot(*port, 0, 1, true, make_sla(0, 0, 4 * 9720, 0, false));
    set_slot(*port, 1, 2, true, make_sla(0, 0, 4 * 9720, 255, true));
    set_slot(*port, 2, 3, true, make_sla(0, 15, 15, 0, false));
    set_slot(*port, 3, 4, true, make_sla(0, 401, 4000, 3, true));
    set_slot(*port, 4, 5, true, make_sla(0, 8003, 12000, 0, false));
    set_slot(*port, 5, 6, true, make_sla(0, 2002, 2002, 0, false));
    set_slot(*port, 6, 7, true, make_sla(3, 0, 3, 0, false));
    set_slot(*port, 7, 7, false, make_sla(0, 5, 400, 0, false));
    Reports reports{};
    for (int s = 0; s < 8; ++s)
        if (s != 6)
            reports[s] = Report{true, s < 2 ? 0xFFFFFFu : 1000000u};
    run_rates(*port, reports, 1500,
              {{0, Bound::maximum, 4 * 9720, 0},
               {1, Bound::maximum, 4 * 9720, 0},
               {2, Bound::exact, 15, 0},
               {3, Bound::assured, 401, 0},
               {3, Bound::maximum, 4000, 0},
               {4, Bound::assured, 8003, 0},
               {4, Bound::maximum, 12000, 0},
               {5, Bound::exact, 2002, 0},
               {6, Bound::exact, 3, 0},
               {7, Bound::assured, 5, 0}});
}

TEST(alloc_rate_rounding, AssuredNearHalfCapacity)
{
    // A = M = 20000.25 words next to a hog with M = 4 C - 1
    auto port = make_port(2, 38880, 16);
    set_slot(*port, 0, 1, true, make_sla(0, 80001, 80001, 0, false));
    set_slot(*port, 1, 2, true, make_sla(0, 0, 4 * 38880 - 1, 0, false));
    Reports reports{};
    reports[0] = Report{true, 1000000};
    reports[1] = Report{true, 0xFFFFFF};
    run_rates(*port, reports, 1000,
              {{0, Bound::exact, 80001, 0}, {1, Bound::maximum, 4 * 38880 - 1, 0}});
}

}
}
