#include <algorithm>
#include <array>
#include <cinttypes>
#include <deque>
#include <map>
#include <memory>
#include <vector>

#include "Vtb_top.h"
#include "bench.hpp"
#include "log.hpp"
#include "registers.hpp"

namespace tb {

namespace {

struct Arrival {
    int port = 0;
    Time time = 0;
    uint64_t count = 0;   // maps of the port received whole, this one included
};

struct MapLog {
    std::array<uint64_t, dba::kPorts> received{};
    std::deque<Arrival> pending;
};

// MAPS_SENT read lag at the pins. A map that the MAC receives whole while the host port is free
// starts a trial: a read of the port's MAPS_SENT whose last address nibble is sampled a set offset
// after the trailer's last bit reached the MAC. Every read at or beyond the interface chapter's
// bound must show the map. The trailer reaches the pins a serializer latency after the beat that
// MAPS_SENT counts, which the lag timed here leaves out.
Task<void> counter_read_lag(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const Time bound = static_cast<Time>(bench.options.number("lag_bound_ns", 1440.0) * kNs);
    const Time first_offset = 600 * kNs, step = 50 * kNs;
    const int offsets = 22;

    auto maps = std::make_shared<MapLog>();
    for (auto &mac : bench.macs) {
        auto previous = mac->on_map;
        mac->on_map = [previous, maps](const ReceivedMap &map) {
            previous(map);
            int port = 4 * map.link + map.local_port;
            ++maps->received[port];
            maps->pending.push_back({port, map.last_word, maps->received[port]});
        };
    }

    co_await bench.start();
    co_await bench.frames(3);

    // the last address nibble is sampled on the rising SCK edge of the sixth cycle
    const Time sck_period = static_cast<Time>(1000.0 * kNs / host.sck_mhz);
    const Time address_edge = 5 * sck_period + sck_period / 2;

    const Time end = bench.kernel.now() + static_cast<Time>(bench.setup.frames * bench.frame());
    std::map<Time, std::array<int, 2>> outcome;   // offset: reads without and with the map
    Time read_time = 0, longest_missed = 0;
    int trial = 0, grid = -1;
    maps->pending.clear();
    while (bench.kernel.now() < end) {
        if (maps->pending.empty()) {
            co_await bench.kernel.delay(50 * kNs);
            continue;
        }
        Arrival arrival = maps->pending.front();
        maps->pending.clear();

        // offsets at or below the longest miss so far tell nothing new about the worst lag
        do
            grid = (grid + 1) % offsets;
        while (first_offset + static_cast<Time>(grid) * step <= longest_missed && grid != offsets - 1);
        Time offset = first_offset + static_cast<Time>(grid) * step;
        Time start = arrival.time + offset - address_edge;
        if (start < bench.kernel.now())
            continue;
        ++trial;
        co_await bench.kernel.until(start);

        Time called = bench.kernel.now();
        uint32_t value = co_await host.read_one(reg::port_base(arrival.port) + reg::kMapsSent);
        Time took = bench.kernel.now() - called;
        if (read_time == 0)
            read_time = took;
        if (took != read_time)
            log.error("trial %d: the read took %.3f us against %.3f us, so the QSPI host was not free", trial,
                      took / 1e6, read_time / 1e6);

        bool shown = value == arrival.count;
        if (!shown && value + 1 != arrival.count)
            log.error("port %d: MAPS_SENT %u with %" PRIu64 " maps of the port received whole by the MAC",
                      arrival.port, value, arrival.count);
        ++outcome[offset][shown ? 1 : 0];
        if (!shown)
            longest_missed = std::max(longest_missed, offset);
        if (!shown && offset >= bound)
            log.error("port %d: the read %.3f us after the trailer's last bit at the pins missed the map, "
                      "bound %.3f us", arrival.port, offset / 1e6, bound / 1e6);
    }

    // figures: the longest offset at which a read missed its map, and the shortest from which
    // every read showed it
    Time shortest_all = 0;
    int checked = 0;
    for (const auto &[offset, counts] : outcome) {
        log.note("offset %.3f us: %d reads without the map, %d with it", offset / 1e6, counts[0], counts[1]);
        if (offset >= bound)
            checked += counts[0] + counts[1];
    }
    for (const auto &[offset, counts] : outcome)
        if (offset > longest_missed && counts[1]) {
            shortest_all = offset;
            break;
        }
    if (shortest_all)
        log.note("%d trials: a read missed its map at up to %.3f us after the trailer at the pins, and every read "
                 "from %.3f us on showed it, bound %.3f us", trial, longest_missed / 1e6, shortest_all / 1e6,
                 bound / 1e6);
    else
        log.note("%d trials: a read missed its map at up to %.3f us after the trailer at the pins, the longest "
                 "offset read, bound %.3f us", trial, longest_missed / 1e6, bound / 1e6);

    if (longest_missed == 0)
        log.error("every read showed its map, so no lag was measured");
    if (checked < 4)
        log.error("%d reads at or beyond the bound of %.3f us, at least 4 needed", checked, bound / 1e6);

    co_await check_registers(bench, true);
}

}

void add_counter_tests(std::map<std::string, TestBody> &registry) { registry["counter_read_lag"] = counter_read_lag; }

}
