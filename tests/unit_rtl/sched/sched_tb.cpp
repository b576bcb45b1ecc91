#include "Vsched_top.h"
#include "Vsched_top___024root.h"
#include "dba_model.hpp"
#include "verilated.h"

#include <algorithm>
#include <cmath>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <optional>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace {

constexpr int kPorts = 12;
constexpr int kLinks = 3;
constexpr int kLanes = 4;
constexpr int kGuard = GUARD;
constexpr int kMapCycles = T_MAP;
constexpr int kFifoLatency = 18;
// the arrival path of the deadline budget, MAC pins to the scheduler, which the bench leaves out
constexpr int kMarkerPath = 24;
constexpr int kMissAllowance = MISS_ALLOWANCE;
constexpr int kWordCycles = 3;
constexpr int kStatusInterval = 256;
constexpr size_t kFifoDepth = 512;
// full size: the 10 us lead plus the 1.0 us MAC receive allowance, so that the scheduler's deadline
// less the FIFO latency is the last word deadline of the deadline budget
constexpr int kFullLead = 990;
constexpr int kMaxRecords = 40;
constexpr int kSettle = 48;

// packed ports wider than 64 bits
void put(uint32_t *words, int low, int width, uint64_t value) {
    for (int i = 0; i < width; ++i) {
        const int bit = low + i;
        const uint32_t mask = 1u << (bit % 32);
        if ((value >> i) & 1u)
            words[bit / 32] |= mask;
        else
            words[bit / 32] &= ~mask;
    }
}

uint64_t get(const uint32_t *words, int low, int width) {
    uint64_t value = 0;
    for (int i = 0; i < width; ++i) {
        const int bit = low + i;
        value |= uint64_t((words[bit / 32] >> (bit % 32)) & 1u) << i;
    }
    return value;
}

int64_t time_difference(uint64_t a, uint64_t b) {
    return int64_t(int32_t(uint32_t((a - b) & 0xFFFFFF) << 8) >> 8);
}

struct Config {
    uint16_t n = 40;
    uint16_t capacity = 9000;
    uint8_t overhead = 4;
    bool static_mode = false;
    uint8_t poll_interval = 8;
    uint8_t poll_words = 1;
    uint16_t lead = 200;
};

uint64_t pack_config(const Config &c) {
    return (uint64_t(c.n) << 41) | (uint64_t(c.capacity) << 25) | (uint64_t(c.overhead) << 17) |
           (uint64_t(c.static_mode) << 16) | (uint64_t(c.poll_interval) << 8) | c.poll_words;
}

struct Scenario {
    std::string name;
    int frames = 16;
    double period = 1500.0;
    bool aligned = false;
    double lost = 0.0;
    double late = 0.0;
    int jump_port = -1;
    int stale_port = -1;
    int jump_frame = 0;
    int loss_link = -1;
    int loss_from = 0;
    int loss_to = 0;
    bool host = false;
    int stall_link = -1;
    int reset_link = -1;
    bool slow = false;
    bool full_noise = true;
    bool check_keys = false;
    bool clean = true;

    // full size: every port of a link at one boundary, links offset, lanes at a fixed issue rate
    bool full = false;
    std::array<double, 3> offset{};
    double rate = 0.7;
    int clear_cycles = 16;
};

struct Record {
    uint16_t slot, alloc_id, size;
    uint8_t burst_profile;
    bool report_request, poll, first_of_onu;
};

struct Computation {
    int port = 0;
    int mode = 0;
    uint16_t generation = 0;
    uint32_t frame = 0;
    uint16_t overhead = 0;
    uint16_t capacity = 0;
    uint16_t lead = 0;
    uint32_t deadline = 0;
    uint64_t dispatched = 0;
    uint64_t pass3 = 0;
    bool finished = false;
    std::vector<Record> records;
    uint16_t end = 0;
    bool sent = false;
};

struct LanePlan {
    bool busy = false;
    int port = -1;
    int index = -1;
    uint64_t pass3_at = 0;
    std::vector<std::pair<uint64_t, Record>> emits;
    size_t next = 0;
    uint64_t done_at = 0;
    uint16_t time = 0;
    uint16_t count = 0;
    bool first = true;
    bool offered = false;
};

struct Marker {
    int port;
    uint32_t frame;
    uint64_t due;
    uint64_t arrived = 0;
};

struct Receiver {
    bool in_map = false;
    int index = -1;
    std::vector<uint64_t> payloads;
};

// transmitter side of the TX FIFO: one word slot every three engine cycles, and a status word in
// every 256th slot whether or not a map is being sent
struct Transmitter {
    std::deque<std::pair<uint64_t, int>> words;
    uint64_t phase = 0;
    int since_status = 0;
};

struct Slack {
    int64_t cycles = INT64_MAX;
    std::string where;
};

// the longest latencies seen where nothing but the scheduler and the map path held a port back
struct Latency {
    int64_t close = -1;
    int64_t turnover = -1;
    int64_t start = -1;
    int64_t first_record = -1;

    void merge(const Latency &other) {
        close = std::max(close, other.close);
        turnover = std::max(turnover, other.turnover);
        start = std::max(start, other.start);
        first_record = std::max(first_record, other.first_record);
    }
};

class Bench {
  public:
    Bench(const Scenario &scenario, uint32_t seed) : s_(scenario), random_(seed) {}
    int run();
    int64_t worst_slack() const { return worst_slack_; }
    const Slack &marker_slack() const { return marker_slack_; }
    const Slack &flywheel_slack() const { return flywheel_slack_; }
    const Latency &latency() const { return latency_; }

  private:
    void fail(const char *format, ...) __attribute__((format(printf, 2, 3)));
    uint32_t chance(uint32_t range) { return std::uniform_int_distribution<uint32_t>(0, range - 1)(random_); }
    bool maybe(double p) { return std::uniform_real_distribution<double>(0, 1)(random_) < p; }

    void drive();
    void observe();
    void mirror_markers();
    void dispatched(int lane);
    void start_computation(int lane, int index);
    void receive(int link, int kind, uint64_t payload);
    void finish_map(int link);
    void transmit();
    void link_deadline(const Computation &c, uint64_t end);
    int64_t key_of(int port);
    std::optional<uint64_t> boundary_of(int port, uint32_t frame);
    void summary();

    Scenario s_;
    std::mt19937 random_;
    Vsched_top top_;
    uint64_t cycle_ = 0;
    int errors_ = 0;

    std::array<Config, kPorts> config_{};

    // MAC side
    std::array<double, kPorts> next_boundary_{};
    std::array<double, kPorts> period_{};
    std::array<uint32_t, kPorts> mac_frame_{};
    std::array<int, kPorts> frames_done_{};
    std::array<std::map<uint32_t, uint64_t>, kPorts> boundary_at_{};
    // a link's markers in the order of the RX FIFO; the first arrived_ of them have reached the
    // scheduler as arrivals
    std::array<std::deque<Marker>, kLinks> link_queue_{};
    std::array<size_t, kLinks> arrived_{};
    std::array<uint64_t, kLinks> last_arrival_{};
    std::array<bool, kLinks> link_up_{};

    // ingest
    std::array<bool, kLinks> holding_{};
    std::array<int, kLinks> hold_port_{};
    std::array<uint64_t, kLinks> hold_since_{};
    std::array<bool, kLinks> clearing_{};
    std::array<int, kLinks> clear_port_{};
    std::array<int, kLinks> clear_half_{};
    std::array<uint64_t, kLinks> clear_done_at_{};
    std::array<std::array<uint64_t, 2>, kPorts> last_clear_{};
    std::array<std::array<bool, 2>, kPorts> half_dirty_{};
    std::array<std::map<uint32_t, uint64_t>, kPorts> window_opened_{};

    // lanes
    std::array<LanePlan, kLanes> lane_{};
    std::vector<Computation> computations_;
    std::array<int, kPorts> finished_{};

    // scheduler view
    std::array<bool, kPorts> computing_{};
    std::array<int, kPorts> computing_half_{};
    std::array<bool, kPorts> computing_dynamic_{};
    std::array<uint16_t, kPorts> generation_{};
    std::array<int, kPorts> last_mode_{};
    std::array<int, kPorts> batches_{};
    std::array<uint16_t, kPorts> rotating_{};
    std::array<std::optional<uint32_t>, kPorts> last_frame_{};
    std::array<bool, kPorts> gap_allowed_{};
    std::array<bool, kPorts> jump_pending_{};
    std::array<std::optional<uint32_t>, kPorts> rejoin_frame_{};
    std::array<std::set<uint32_t>, kPorts> dispatched_frames_{};
    std::array<std::vector<uint32_t>, kPorts> normal_markers_{};
    std::array<std::optional<uint32_t>, kPorts> last_delivered_{};
    std::array<std::optional<uint32_t>, kPorts> last_arrived_{};
    std::array<int, kPorts> modes_seen_{};

    // deadline mirror for the key check
    std::array<uint64_t, kPorts> mirror_boundary_{};
    std::array<int64_t, kPorts> mirror_period_{};
    std::array<int, kPorts> mirror_rejects_{};
    std::array<int64_t, kPorts> mirror_candidate_{};
    std::array<bool, kPorts> mirror_ready_{};
    std::array<uint64_t, kPorts> mirror_ready_since_{};
    // the marker that closed the ready window, and the cycle in which ingest took it
    std::array<uint32_t, kPorts> mirror_closing_{};
    std::array<std::optional<uint64_t>, kPorts> mirror_taken_{};
    std::array<int64_t, kPorts> mirror_ready_deadline_{};
    std::array<uint64_t, kLinks> link_changed_{};
    struct Delivery {
        int port = -1;
        bool next = false;
    };
    std::array<Delivery, kLinks> delivered_{};
    int key_checks_ = 0;
    int trace_ = std::getenv("SCHED_PORT") ? std::atoi(std::getenv("SCHED_PORT")) : -1;

    // host
    std::array<bool, kPorts> batch_pending_{};
    std::array<uint64_t, kPorts> batch_since_{};
    std::array<bool, kPorts> batch_applied_{};
    std::array<bool, kPorts> batch_toggle_{};
    std::array<uint64_t, kPorts> batch_hold_{};

    // TX side
    std::array<bool, kLinks> tx_full_{};
    std::array<bool, kLinks> tx_reset_{};
    // the FIFO's state in this cycle, which the flags of the cycle before announce
    std::array<bool, kLinks> fifo_full_{};
    std::array<bool, kLinks> fifo_held_{};
    std::array<Receiver, kLinks> receiver_{};
    std::array<uint64_t, kLinks> header_at_{};
    std::array<int, kPorts> sent_{};
    std::array<int, kPorts> trailers_{};
    std::array<uint64_t, kPorts> last_trailer_{};
    std::array<int, kPorts> misses_{};
    std::array<int, kPorts> expected_misses_{};
    std::array<int, kPorts> late_{};
    std::array<uint64_t, kPorts> miss_due_{};
    int maps_checked_ = 0;
    int built_ = 0;
    int abandoned_ = 0;
    int64_t worst_slack_ = INT64_MAX;

    // full size: the last word on the link against the deadline budget
    std::array<Transmitter, kLinks> transmitter_{};
    std::array<int, kLinks> trailer_index_{};
    Slack marker_slack_, flywheel_slack_;
    int excused_ = 0;

    // latency samples
    Latency latency_;
    uint64_t last_dispatch_ = 0;
    int last_dispatch_port_ = -1;
    uint64_t last_all_busy_ = 0;
    bool turnover_armed_ = false;
    uint64_t turnover_from_ = 0;
    std::array<uint64_t, kLinks> link_idle_since_{};
};

void Bench::fail(const char *format, ...) {
    if (errors_ < 20) {
        std::printf("%s: cycle %llu: ", s_.name.c_str(), static_cast<unsigned long long>(cycle_));
        va_list args;
        va_start(args, format);
        std::vprintf(format, args);
        va_end(args);
        std::printf("\n");
    }
    ++errors_;
}

// the latest start of the port's map such that every later map of its link still meets its deadline;
// maps already dispatched are sent first and do not count
int64_t Bench::key_of(int port) {
    const int link = port / 4;
    struct Entry {
        int64_t deadline;
        int port;
    };
    std::vector<Entry> entries;
    for (int q = 0; q < 4; ++q) {
        const int other = 4 * link + q;
        if (other == port)
            entries.push_back({mirror_ready_deadline_[port], other});
        else if (mirror_ready_[other])
            entries.push_back({mirror_ready_deadline_[other], other});
        else if (mirror_period_[other] > 0)
            entries.push_back({int64_t(mirror_boundary_[other]) + 2 * mirror_period_[other] - config_[other].lead, other});
    }
    std::sort(entries.begin(), entries.end(), [](const Entry &a, const Entry &b) {
        return a.deadline != b.deadline ? a.deadline < b.deadline : a.port < b.port;
    });
    int64_t key = INT64_MAX;
    int rank = -1;
    for (size_t i = 0; i < entries.size(); ++i) {
        if (entries[i].port == port)
            rank = int(i);
        if (rank >= 0)
            key = std::min(key, entries[i].deadline - int64_t(kMapCycles) * (int64_t(i) - rank + 1));
    }
    return key;
}

// the MAC boundary of a frame, or nothing for a frame number the MAC skipped
std::optional<uint64_t> Bench::boundary_of(int port, uint32_t frame) {
    auto found = boundary_at_[port].find(frame);
    if (found != boundary_at_[port].end())
        return found->second;
    const int64_t ahead = int64_t(frame) - int64_t(mac_frame_[port]);
    if (ahead < 0)
        return std::nullopt;
    return uint64_t(next_boundary_[port] + double(ahead) * period_[port]);
}

void Bench::start_computation(int lane, int index) {
    const int port = computations_[index].port;
    const int mode = computations_[index].mode;
    LanePlan &plan = lane_[lane];
    plan = LanePlan{};
    plan.busy = true;
    plan.offered = false;
    plan.port = port;
    plan.index = index;
    // A full-size lane takes exactly the deadline budget's pass time, 512 / r + 48 cycles, for each
    // of its three passes, and every slot gets a grant. Its records start as pass 3 starts, which
    // the budget takes as the start of the map stream.
    const int span = s_.slow ? int(s_.period * 0.8) : 200;
    const double pass = 512 / s_.rate + 48;
    plan.pass3_at = s_.full ? cycle_ + uint64_t(std::lround(2 * pass)) : cycle_ + 20 + chance(span);
    const int count = s_.full ? config_[port].n : int(chance(config_[port].n + 1u));
    uint64_t at = plan.pass3_at + 1 + chance(4);
    double exact = double(at);
    uint16_t slot = 0;
    for (int i = 0; i < count; ++i) {
        Record r{};
        slot = uint16_t(slot + 1 + chance(3));
        r.slot = slot & 0x1FF;
        r.alloc_id = uint16_t(chance(1 << 14));
        r.size = uint16_t(1 + chance(150));
        r.burst_profile = uint8_t(chance(4));
        r.report_request = mode == 0;
        r.poll = chance(10) == 0;
        r.first_of_onu = chance(3) == 0;
        plan.emits.push_back({at, r});
        if (s_.full) {
            exact += 1.0 / s_.rate;
            at = std::max(at + 1, uint64_t(exact));
        } else {
            at += 1 + (chance(3) == 0 ? chance(6) : 0);
        }
    }
    plan.done_at = s_.full ? std::max(at, cycle_ + uint64_t(std::lround(3 * pass))) : at + 2 + chance(20);
}

void Bench::drive() {
    // link loss
    for (int m = 0; m < kLinks; ++m) {
        const bool down = s_.loss_link == m && double(cycle_) >= s_.period * s_.loss_from &&
                          double(cycle_) < s_.period * s_.loss_to;
        if (link_up_[m] && down) {
            link_up_[m] = false;
            link_queue_[m].clear();
            arrived_[m] = 0;
            holding_[m] = false;
            for (int q = 0; q < 4; ++q) {
                rejoin_frame_[4 * m + q].reset();
                last_delivered_[4 * m + q].reset();
                last_arrived_[4 * m + q].reset();
            }
        } else if (!link_up_[m] && !down) {
            link_up_[m] = true;
        }
    }

    // MAC boundaries and markers
    for (int p = 0; p < kPorts; ++p) {
        if (frames_done_[p] >= s_.frames || double(cycle_) < next_boundary_[p])
            continue;
        const int link = p / 4;
        if (s_.jump_port == p && frames_done_[p] == s_.jump_frame) {
            mac_frame_[p] += 7;
            jump_pending_[p] = true;
        }
        const uint32_t frame = mac_frame_[p]++;
        boundary_at_[p][frame] = cycle_;
        const bool down = !link_up_[link];
        const bool drop = frames_done_[p] > 2 && maybe(s_.lost);
        if (!down && !drop) {
            const uint64_t delay = (frames_done_[p] > 2 && maybe(s_.late)) ? kGuard + 40 + chance(100) : 0;
            link_queue_[link].push_back({p % 4, frame, cycle_ + delay});
        }
        // an old frame number in the middle of a window must not move the window back
        if (s_.stale_port == p && frames_done_[p] == s_.jump_frame + 4)
            link_queue_[link].push_back({p % 4, frame - 2, cycle_ + uint64_t(s_.period / 2)});
        ++frames_done_[p];
        period_[p] += (chance(3) == 0) ? (chance(2) ? 0.5 : -0.5) : 0.0;
        next_boundary_[p] += period_[p] + (chance(2) ? 1.0 : -1.0);
    }

    // markers arrive in the order of the link once due, a link word apart, whatever ingest holds
    top_.arrival_valid = 0;
    for (int m = 0; m < kLinks; ++m) {
        std::deque<Marker> &queue = link_queue_[m];
        if (!link_up_[m] || arrived_[m] >= queue.size() || queue[arrived_[m]].due > cycle_ ||
            (last_arrival_[m] != 0 && cycle_ < last_arrival_[m] + kWordCycles))
            continue;
        Marker &marker = queue[arrived_[m]++];
        marker.arrived = cycle_;
        last_arrival_[m] = cycle_;
        const int p = 4 * m + marker.port;
        top_.arrival_valid |= 1u << m;
        top_.arrival_port = (top_.arrival_port & ~(3u << (2 * m))) | (marker.port << (2 * m));
        put(&top_.arrival_frame[0], 32 * m, 32, marker.frame);
        delivered_[m] = {p, last_arrived_[p] && *last_arrived_[p] + 1 == marker.frame};
        if (delivered_[m].next) {
            mirror_closing_[p] = marker.frame;
            mirror_taken_[p].reset();
        }
        last_arrived_[p] = marker.frame;
        link_changed_[m] = cycle_;
        if (trace_ == p)
            std::printf("%llu: arrival %u\n", static_cast<unsigned long long>(cycle_), marker.frame);
    }

    // ingest forwards one marker a cycle or more after its arrival, then holds its link until that
    // port's open half is cleared
    top_.marker_valid = 0;
    for (int m = 0; m < kLinks; ++m) {
        if (holding_[m] || arrived_[m] == 0 || link_queue_[m].front().arrived >= cycle_ || !link_up_[m])
            continue;
        const Marker marker = link_queue_[m].front();
        link_queue_[m].pop_front();
        --arrived_[m];
        const int p = 4 * m + marker.port;
        top_.marker_valid |= 1u << m;
        top_.marker_port = (top_.marker_port & ~(3u << (2 * m))) | (marker.port << (2 * m));
        put(&top_.marker_frame[0], 32 * m, 32, marker.frame);
        holding_[m] = true;
        hold_port_[m] = marker.port;
        hold_since_[m] = cycle_;
        link_changed_[m] = cycle_;

        // the jump skips seven frame numbers, and its resynchronizing marker counts the open window
        // and each skipped number in DEADLINE_MISSES
        if (jump_pending_[p]) {
            jump_pending_[p] = false;
            gap_allowed_[p] = true;
            excused_ += 7 + 1;
        }
        window_opened_[p][marker.frame] = cycle_;
        if (mirror_closing_[p] == marker.frame)
            mirror_taken_[p] = cycle_;
        if (!rejoin_frame_[p])
            rejoin_frame_[p] = marker.frame;
        const bool next = last_delivered_[p] && *last_delivered_[p] + 1 == marker.frame;
        if (next && !gap_allowed_[p])
            normal_markers_[p].push_back(marker.frame);
        last_delivered_[p] = marker.frame;
        if (trace_ == p)
            std::printf("%llu: marker %u, period %lld, outliers %d\n", static_cast<unsigned long long>(cycle_),
                        marker.frame, static_cast<long long>(mirror_period_[p]), mirror_rejects_[p]);
    }
    for (int m = 0; m < kLinks; ++m)
        if (holding_[m] && cycle_ - hold_since_[m] > uint64_t(s_.period))
            fail("link %d: ingest held for port %d without its clear", m, hold_port_[m]);

    // clear completion
    top_.clear_done = 0;
    for (int m = 0; m < kLinks; ++m) {
        if (!clearing_[m] || cycle_ < clear_done_at_[m])
            continue;
        clearing_[m] = false;
        top_.clear_done |= 1u << m;
        const int p = 4 * m + clear_port_[m];
        last_clear_[p][clear_half_[m]] = cycle_;
        half_dirty_[p][clear_half_[m]] = false;
        // as at the top level, any clear of the held port ends the hold, since a stale marker
        // requests the clear of the port's other half
        if (holding_[m] && hold_port_[m] == clear_port_[m])
            holding_[m] = false;
    }
    top_.link_up = link_up_[0] | (link_up_[1] << 1) | (link_up_[2] << 2);

    // lanes
    top_.dispatch_ready = 0;
    top_.pass3_start = 0;
    top_.record_valid = 0;
    top_.done = 0;
    for (int l = 0; l < kLanes; ++l) {
        LanePlan &plan = lane_[l];
        // a slow lane is late to become ready, but once ready it stays ready
        // until it takes a dispatch, as the engine core's lanes do
        if (!plan.busy) {
            if (!s_.slow || plan.offered || chance(8) != 0) {
                top_.dispatch_ready |= 1u << l;
                plan.offered = true;
            }
            continue;
        }
        Computation &c = computations_[plan.index];
        if (cycle_ == plan.pass3_at) {
            top_.pass3_start |= 1u << l;
            c.pass3 = cycle_;
        }
        if (plan.next < plan.emits.size() && plan.emits[plan.next].first == cycle_) {
            const Record &r = plan.emits[plan.next++].second;
            top_.record_valid |= 1u << l;
            const uint64_t packed = (uint64_t(r.slot) << 35) | (uint64_t(r.alloc_id) << 21) |
                                    (uint64_t(r.burst_profile) << 19) | (uint64_t(r.report_request) << 18) |
                                    (uint64_t(r.poll) << 17) | (uint64_t(r.first_of_onu) << 16) | r.size;
            put(&top_.record[0], 44 * l, 44, packed);
            c.records.push_back(r);
            if (plan.first || r.first_of_onu)
                plan.time = uint16_t(plan.time + c.overhead);
            plan.time = uint16_t(plan.time + r.size);
            plan.first = false;
            ++plan.count;
        }
        if (cycle_ == plan.done_at) {
            top_.done |= 1u << l;
            const uint64_t start = chance(config_[plan.port].n);
            rotating_[plan.port] = uint16_t(start);
            top_.done_rotating_start = (top_.done_rotating_start & ~(uint64_t(0x1FF) << (9 * l))) | (start << (9 * l));
            top_.done_map_end = (top_.done_map_end & ~(uint64_t(0xFFFF) << (16 * l))) | (uint64_t(plan.time) << (16 * l));
            top_.done_count = (top_.done_count & ~(uint64_t(0x3FF) << (10 * l))) | (uint64_t(plan.count) << (10 * l));
            c.end = plan.time;
            c.finished = true;
            finished_[plan.port] = plan.index;
            computing_[plan.port] = false;
            plan.busy = false;
        }
    }

    // host batches, applied only while the port is idle
    top_.batch_applied = 0;
    top_.batch_pending = 0;
    for (int p = 0; p < kPorts; ++p) {
        if (batch_applied_[p]) {
            batch_applied_[p] = false;
            batch_pending_[p] = false;
        }
        if (s_.host && !batch_pending_[p] && chance(3000) == 0) {
            batch_pending_[p] = true;
            batch_since_[p] = cycle_;
            batch_hold_[p] = 2 + chance(400);
            batch_toggle_[p] = chance(2) == 0;
        }
        if (batch_pending_[p] && cycle_ > batch_since_[p] + batch_hold_[p] && !((top_.port_busy >> p) & 1)) {
            if (computing_[p])
                fail("port %d: idle while a computation is in progress", p);
            batch_applied_[p] = true;
            if (batch_toggle_[p])
                config_[p].static_mode = !config_[p].static_mode;
            config_[p].lead = uint16_t(150 + chance(200));
            ++batches_[p];
            top_.batch_applied |= 1u << p;
        }
        if (batch_pending_[p])
            top_.batch_pending |= 1u << p;
    }
    for (int p = 0; p < kPorts; ++p) {
        put(&top_.port_config[0], 51 * p, 51, pack_config(config_[p]));
        put(&top_.lead_time[0], 16 * p, 16, config_[p].lead);
    }

    // TX FIFO write sides
    // The flags announce the FIFO's state of the next cycle, full with one word still free and
    // a hold a cycle before it starts.
    top_.tx_full = 0;
    top_.tx_reset = 0;
    for (int m = 0; m < kLinks; ++m) {
        fifo_full_[m] = tx_full_[m];
        fifo_held_[m] = tx_reset_[m];
        if (s_.full_noise && chance(16) == 0)
            tx_full_[m] = !tx_full_[m];
        if (!s_.full_noise)
            tx_full_[m] = s_.full && transmitter_[m].words.size() >= kFifoDepth - 1;
        if (s_.stall_link == m && frames_done_[4 * m] >= s_.frames / 2 && frames_done_[4 * m] < s_.frames / 2 + 2)
            tx_full_[m] = true;
        tx_reset_[m] = s_.reset_link == m && cycle_ > 4000 && (cycle_ % 1100) < 1 + (cycle_ / 1100) % 5;
        top_.tx_full |= tx_full_[m] << m;
        top_.tx_reset |= tx_reset_[m] << m;
    }
}

void Bench::dispatched(int lane) {
    const uint32_t *d = &top_.dispatch[0];
    const int port = int(get(d, 63, 4));
    const int mode = int(get(d, 61, 2));
    const uint64_t cfg = get(d, 10, 51);
    const int rotating = int(get(d, 1, 9));
    const int half = int(get(d, 0, 1));
    if (port >= kPorts) {
        fail("dispatch of port %d", port);
        return;
    }
    const uint32_t *meta = &top_.rootp->sched_top__DOT__map_meta[0];
    const uint32_t deadline = uint32_t(get(meta, 0, 24));
    const uint32_t frame = uint32_t(get(meta, 24, 32));
    const uint16_t generation = uint16_t(get(meta, 56, 16));
    const int meta_mode = int(get(meta, 72, 2));

    if (cfg != pack_config(config_[port]))
        fail("port %d: dispatch carries a stale configuration", port);
    if (batch_pending_[port])
        fail("port %d: dispatched while a batch is pending", port);
    if (computing_[port])
        fail("port %d: dispatched while computing", port);
    if (rotating != rotating_[port])
        fail("port %d: rotating start %d, expected %d", port, rotating, rotating_[port]);
    if (meta_mode != mode)
        fail("port %d: map mode %d differs from the dispatch mode %d", port, meta_mode, mode);
    if (half != int(frame & 1))
        fail("port %d: frame %u computed from report half %d", port, frame, half);

    if (trace_ == port)
        std::printf("%llu: dispatch frame %u deadline %u\n", static_cast<unsigned long long>(cycle_), frame, deadline);

    // mode
    int expected_mode = 0;
    if (config_[port].static_mode)
        expected_mode = 1;
    else if (!link_up_[port / 4] || !rejoin_frame_[port] || frame <= *rejoin_frame_[port] + 1)
        expected_mode = 2;
    if (mode != expected_mode)
        fail("port %d: frame %u computed in mode %d, expected %d", port, frame, mode, expected_mode);
    modes_seen_[port] |= 1 << mode;

    // generation: one step per batch and one per change of mode
    const uint16_t expected_generation =
        uint16_t(generation_[port] + batches_[port] + (mode != last_mode_[port] ? 1 : 0));
    if (generation != expected_generation)
        fail("port %d: generation %u, expected %u", port, generation, expected_generation);
    generation_[port] = generation;
    batches_[port] = 0;
    last_mode_[port] = mode;

    // frames follow each other unless a window was dropped or resynchronized
    if (last_frame_[port]) {
        const bool consecutive = frame == *last_frame_[port] + 1;
        const bool forward = int32_t(frame - *last_frame_[port]) > 0;
        if (!forward || (!consecutive && !gap_allowed_[port] && s_.clean))
            fail("port %d: frame %u after frame %u", port, frame, *last_frame_[port]);
    }
    gap_allowed_[port] = false;
    last_frame_[port] = frame;
    dispatched_frames_[port].insert(frame);

    // a report half is cleared between its computations, and after its window opened
    if (mode == 0) {
        if (half_dirty_[port][half])
            fail("port %d: half %d read again without a clear", port, half);
        auto opened = window_opened_[port].find(frame - 2);
        if (s_.clean && opened != window_opened_[port].end() && last_clear_[port][half] <= opened->second)
            fail("port %d: window %u computed before its half was cleared", port, frame - 2);
        half_dirty_[port][half] = true;
    }

    // dispatch order against the mirror
    if (s_.check_keys && mirror_ready_[port]) {
        if (time_difference(deadline, uint64_t(mirror_ready_deadline_[port])) != 0)
            fail("port %d: deadline %u, mirror has %lld", port, deadline,
                 static_cast<long long>(mirror_ready_deadline_[port]));
        const int64_t own = key_of(port);
        for (int r = 0; r < kPorts; ++r) {
            if (r == port || !mirror_ready_[r] || computing_[r] || batch_pending_[r])
                continue;
            if (cycle_ < mirror_ready_since_[r] + kSettle || cycle_ < link_changed_[r / 4] + kSettle ||
                cycle_ < link_changed_[port / 4] + kSettle)
                continue;
            // a dynamic window waits for ingest to take the marker that closed it
            if (!config_[r].static_mode && (!mirror_taken_[r] || cycle_ < *mirror_taken_[r] + kSettle))
                continue;
            const int64_t other = key_of(r);
            ++key_checks_;
            if (other < own)
                fail("port %d dispatched with key %lld while port %d waits with key %lld", port,
                     static_cast<long long>(own), r, static_cast<long long>(other));
        }
    }
    mirror_ready_[port] = false;

    // A window closes at its marker, or a guard time after the boundary that its flywheel predicts.
    // The sample counts only if a lane stayed free and no other port was dispatched since the close.
    if (s_.full) {
        const auto marker = window_opened_[port].find(frame - 1);
        int64_t closed = 0;
        if (marker != window_opened_[port].end()) {
            closed = int64_t(marker->second);
        } else if (mirror_period_[port] > 0) {
            const uint32_t now = top_.rootp->sched_top__DOT__u_scheduler__DOT__now;
            const uint64_t due = deadline + config_[port].lead - uint64_t(mirror_period_[port]) + kGuard;
            closed = int64_t(cycle_) + time_difference(due, now);
        }
        if (closed > int64_t(last_all_busy_) && closed > int64_t(last_dispatch_))
            latency_.close = std::max(latency_.close, int64_t(cycle_) - closed);
        if (turnover_armed_)
            latency_.turnover = std::max(latency_.turnover, int64_t(cycle_ - turnover_from_));
        turnover_armed_ = false;
    }
    last_dispatch_ = cycle_;
    last_dispatch_port_ = port;

    computing_[port] = true;
    computing_half_[port] = half;
    computing_dynamic_[port] = mode == 0;

    Computation c;
    c.port = port;
    c.mode = mode;
    c.generation = generation;
    c.frame = frame;
    c.overhead = config_[port].overhead;
    c.capacity = config_[port].capacity;
    c.lead = config_[port].lead;
    c.deadline = deadline;
    c.dispatched = cycle_;
    computations_.push_back(c);
    start_computation(lane, int(computations_.size()) - 1);
}

void Bench::finish_map(int link) {
    Receiver &rx = receiver_[link];
    Computation &c = computations_[rx.index];
    dba::MapResult result;
    uint16_t time = 0;
    for (size_t i = 0; i < c.records.size(); ++i) {
        const Record &r = c.records[i];
        if (i == 0 || r.first_of_onu)
            time = uint16_t(time + c.overhead);
        dba::Grant g;
        g.slot = r.slot;
        g.alloc_id = r.alloc_id;
        g.burst_profile = r.burst_profile;
        g.report_request = r.report_request;
        g.poll = r.poll;
        g.start = time;
        g.size = r.size;
        time = uint16_t(time + r.size);
        result.grants.push_back(g);
    }
    const auto expected = dba::map_payloads(uint8_t(c.port % 4), dba::Mode(c.mode), c.generation, c.frame, result);
    if (!c.finished)
        fail("port %d: trailer of frame %u before the computation ended", c.port, c.frame);
    // the streamer marks the trailer of a map it counted late with bit 61, which the transmitter clears
    auto payloads = rx.payloads;
    if (!payloads.empty())
        payloads.back() &= ~(uint64_t(1) << 61);
    if (expected != payloads) {
        size_t i = 0;
        while (i < expected.size() && i < payloads.size() && expected[i] == payloads[i])
            ++i;
        fail("port %d frame %u: map differs at word %zu of %zu (got %016llx, expected %016llx)", c.port, c.frame, i,
             expected.size(), static_cast<unsigned long long>(i < payloads.size() ? payloads[i] : 0),
             static_cast<unsigned long long>(i < expected.size() ? expected[i] : 0));
    }
    c.sent = true;
    ++maps_checked_;
    if (std::getenv("SCHED_MAPS")) {
        const auto boundary = boundary_of(c.port, c.frame - 1);
        const int64_t base = boundary ? int64_t(*boundary) : 0;
        std::printf("port %2d frame %u: dispatch %+lld pass3 %+lld header %+lld trailer %+lld\n", c.port, c.frame,
                    static_cast<long long>(int64_t(c.dispatched) - base), static_cast<long long>(int64_t(c.pass3) - base),
                    static_cast<long long>(int64_t(header_at_[link]) - base), static_cast<long long>(int64_t(cycle_) - base));
    }
    ++trailers_[c.port];
    last_trailer_[c.port] = cycle_;

    // deadline as the scheduler sees it, and as the MAC sees it
    const uint32_t now = top_.rootp->sched_top__DOT__now;
    if (time_difference(now, c.deadline - kMissAllowance) > 0) {
        // the miss count leaves sched_top two cycles after the trailer
        ++expected_misses_[c.port];
        miss_due_[c.port] = cycle_ + 2;
        if (s_.full && !window_opened_[c.port].count(c.frame - 1))
            ++excused_;
    }
    trailer_index_[link] = rx.index;
    if (const auto boundary = s_.full ? std::nullopt : boundary_of(c.port, c.frame)) {
        const int64_t slack = int64_t(*boundary) - c.lead - int64_t(cycle_);
        worst_slack_ = std::min(worst_slack_, slack);
        if (slack < kFifoLatency)
            ++late_[c.port];
        if (s_.clean && slack < kFifoLatency)
            fail("port %d frame %u: trailer %lld cycles before the MAC deadline", c.port, c.frame,
                 static_cast<long long>(slack));
    }

    link_changed_[link] = cycle_;
    rx.in_map = false;
}

void Bench::transmit() {
    for (int m = 0; m < kLinks; ++m) {
        Transmitter &tx = transmitter_[m];
        if (cycle_ % kWordCycles != tx.phase)
            continue;
        if (tx.since_status == kStatusInterval - 1) {
            tx.since_status = 0;
            continue;
        }
        ++tx.since_status;
        if (tx.words.empty() || tx.words.front().first >= cycle_)
            continue;
        const int index = tx.words.front().second;
        tx.words.pop_front();
        if (index >= 0)
            link_deadline(computations_[index], cycle_ + kWordCycles);
    }
}

// The last word must leave by the MAC boundary less the lead, which includes the MAC receive
// allowance, and less the FIFO and serializer latency. The bench's boundary is the marker's arrival
// at the scheduler, so the marker path comes off the deadline too. A window closed by its flywheel
// closes one guard time after the boundary, and its map is held to the same deadline.
void Bench::link_deadline(const Computation &c, uint64_t end) {
    const auto boundary = boundary_of(c.port, c.frame);
    if (!boundary)
        return;
    const bool flywheel = !window_opened_[c.port].count(c.frame - 1);
    const int64_t slack = int64_t(*boundary) - c.lead - kFifoLatency - kMarkerPath - int64_t(end);
    Slack &worst = flywheel ? flywheel_slack_ : marker_slack_;
    if (slack < worst.cycles)
        worst = {slack, s_.name + " port " + std::to_string(c.port) + " frame " + std::to_string(c.frame)};
    worst_slack_ = std::min(worst_slack_, slack);
    if (std::getenv("SCHED_MAPS"))
        std::printf("port %2d frame %u: last word on the link %+lld, slack %lld%s\n", c.port, c.frame,
                    static_cast<long long>(int64_t(end) - int64_t(*boundary) + int64_t(s_.period)),
                    static_cast<long long>(slack), flywheel ? " after a flywheel close" : "");
    if (slack < 0) {
        ++late_[c.port];
        fail("port %d frame %u: last word %lld cycles after the deadline%s", c.port, c.frame,
             static_cast<long long>(-slack), flywheel ? " of a flywheel close" : "");
    }
}

void Bench::receive(int link, int kind, uint64_t payload) {
    Receiver &rx = receiver_[link];
    switch (kind) {
    case 0x8: {
        if (rx.in_map) {
            const Computation &old = computations_[rx.index];
            bool superseded = false;
            for (const Computation &c : computations_)
                if (c.port == old.port && c.dispatched > old.dispatched)
                    superseded = true;
            if (!superseded && !s_.slow)
                fail("link %d: header inside the map of port %d", link, old.port);
            ++abandoned_;
        }
        const dba::MapHeader header = dba::unpack_map_header(payload);
        const int port = 4 * link + header.port;
        int found = -1;
        for (int i = int(computations_.size()) - 1; i >= 0; --i)
            if (computations_[i].port == port && computations_[i].frame == header.frame && !computations_[i].sent) {
                found = i;
                break;
            }
        if (found < 0) {
            fail("link %d: header of port %d frame %u that was never dispatched", link, port, header.frame);
            rx.in_map = false;
            return;
        }
        const Computation &c = computations_[found];
        if (c.pass3 == 0 || c.pass3 >= cycle_)
            fail("port %d frame %u: header before pass 3 started", port, header.frame);
        else if (link_idle_since_[link] < c.pass3)
            latency_.start = std::max(latency_.start, int64_t(cycle_ - c.pass3));
        rx.in_map = true;
        rx.index = found;
        header_at_[link] = cycle_;
        rx.payloads.assign(1, payload);
        break;
    }
    case 0x9:
        if (!rx.in_map) {
            fail("link %d: grant record outside a map", link);
            return;
        }
        if (rx.payloads.size() == 1)
            latency_.first_record = std::max(latency_.first_record, int64_t(cycle_ - header_at_[link]));
        rx.payloads.push_back(payload);
        break;
    case 0xA:
        if (!rx.in_map) {
            fail("link %d: trailer outside a map", link);
            return;
        }
        rx.payloads.push_back(payload);
        link_idle_since_[link] = cycle_;
        finish_map(link);
        break;
    default:
        fail("link %d: word of type %x", link, kind);
    }
}

// the scheduler's view of a marker, dated by its arrival, which sched_top registers once
void Bench::mirror_markers() {
    for (int m = 0; m < kLinks; ++m) {
        const int64_t dated = int64_t(cycle_) + 1;
        if (delivered_[m].port >= 0) {
            const int p = delivered_[m].port;
            if (delivered_[m].next) {
                // the scheduler keeps its period unless a new one is near it or three in a row disagree
                const int64_t measured = dated - mirror_boundary_[p];
                const int64_t old = mirror_period_[p];
                const int64_t candidate = mirror_candidate_[p];
                const bool agrees = std::llabs(measured - candidate) <= (candidate >> 4);
                const bool near = std::llabs(measured - old) <= (old >> 4);
                if (measured <= kGuard) {
                } else if (old == 0 || near || (mirror_rejects_[p] == 2 && agrees)) {
                    mirror_period_[p] = (old != 0 && near) ? old + ((measured - old) >> 3) : measured;
                    mirror_rejects_[p] = 0;
                } else {
                    mirror_rejects_[p] = agrees ? mirror_rejects_[p] + 1 : 1;
                    mirror_candidate_[p] = measured;
                }
                mirror_ready_[p] = true;
                mirror_ready_since_[p] = cycle_;
                mirror_ready_deadline_[p] = dated + mirror_period_[p] - config_[p].lead;
            }
            mirror_boundary_[p] = dated;
            delivered_[m].port = -1;
        }
    }
}

void Bench::observe() {
    mirror_markers();
    for (int l = 0; l < kLanes; ++l)
        if ((top_.dispatch_valid >> l) & 1) {
            if (!((top_.dispatch_ready >> l) & 1))
                fail("dispatch to lane %d that is not ready", l);
            else
                dispatched(l);
        }
    if (__builtin_popcount(top_.dispatch_valid) > 1)
        fail("two dispatches in one cycle");

    // a lane that ends while the others are busy and a port is eligible should be taken at once
    if (top_.dispatch_ready == 0)
        last_all_busy_ = cycle_;
    for (int l = 0; l < kLanes; ++l) {
        if (!((top_.done >> l) & 1))
            continue;
        bool others_busy = true;
        for (int k = 0; k < kLanes; ++k)
            others_busy = others_busy && (k == l || lane_[k].busy);
        uint32_t waiting = top_.rootp->sched_top__DOT__u_scheduler__DOT__eligible;
        if (last_dispatch_ == cycle_)
            waiting &= ~(1u << last_dispatch_port_);
        if (others_busy && waiting != 0 && !turnover_armed_) {
            turnover_armed_ = true;
            turnover_from_ = cycle_;
        }
    }

    for (int m = 0; m < kLinks; ++m) {
        if (!((top_.clear_valid >> m) & 1))
            continue;
        const int q = (top_.clear_port >> (2 * m)) & 3;
        const int h = (top_.clear_half >> m) & 1;
        const int p = 4 * m + q;
        if (clearing_[m])
            fail("link %d: clear issued while another is in progress", m);
        if (computing_[p] && computing_dynamic_[p] && computing_half_[p] == h)
            fail("port %d: half %d cleared during its computation", p, h);
        if (trace_ == p)
            std::printf("%llu: clear half %d\n", static_cast<unsigned long long>(cycle_), h);
        clearing_[m] = true;
        clear_port_[m] = q;
        clear_half_[m] = h;
        clear_done_at_[m] = cycle_ + uint64_t(s_.clear_cycles);
    }

    for (int m = 0; m < kLinks; ++m) {
        if (fifo_held_[m]) {
            if (receiver_[m].in_map)
                ++abandoned_;
            receiver_[m].in_map = false;
        }
        if (!((top_.tx_valid >> m) & 1))
            continue;
        if (fifo_full_[m] || fifo_held_[m])
            fail("link %d: word written while the FIFO is full or in reset", m);
        if (s_.full && transmitter_[m].words.size() >= kFifoDepth)
            fail("link %d: word written into a FIFO that holds %zu words", m, transmitter_[m].words.size());
        const uint32_t *w = &top_.tx_word[0];
        const int kind = int(get(w, 68 * m + 64, 4));
        trailer_index_[m] = -1;
        receive(m, kind, get(w, 68 * m, 64));
        if (s_.full)
            transmitter_[m].words.push_back({cycle_, kind == 0xA ? trailer_index_[m] : -1});
    }
    if (s_.full)
        transmit();

    for (int p = 0; p < kPorts; ++p) {
        if ((top_.maps_sent >> p) & 1)
            ++sent_[p];
        const int miss = int(top_.deadline_miss >> (2 * p)) & 3;
        misses_[p] += miss;
        if (miss_due_[p] == cycle_ && !miss)
            fail("port %d: late map without a deadline miss", p);
    }
    for (int l = 0; l < kLanes; ++l) {
        if (!((top_.map_built >> l) & 1))
            continue;
        const int p = (top_.map_built_port >> (4 * l)) & 0xF;
        const Computation &c = computations_[finished_[p]];
        const uint16_t idle = uint16_t(top_.idle_words >> (16 * l));
        uint16_t granted = 0;
        for (const Record &r : c.records)
            granted = uint16_t(granted + r.size);
        if (idle != uint16_t(c.capacity - c.end))
            fail("port %d: %u idle words, expected %u", p, idle, uint16_t(c.capacity - c.end));
        if (uint16_t(top_.granted_words >> (16 * l)) != granted)
            fail("port %d: %u words granted, expected %u", p, unsigned(uint16_t(top_.granted_words >> (16 * l))), granted);
        ++built_;
    }
}

void Bench::summary() {
    // every window closed by its own marker was computed
    if (s_.clean)
        for (int p = 0; p < kPorts; ++p) {
            if (dispatched_frames_[p].empty())
                continue;
            const uint32_t last = *dispatched_frames_[p].rbegin();
            for (uint32_t frame : normal_markers_[p])
                if (frame + 1 <= last && !dispatched_frames_[p].count(frame + 1))
                    fail("port %d: window %u closed by its marker was never computed", p, frame - 1);
        }

    int sent = 0, misses = 0, expected = 0, late = 0, unsent = 0;
    for (int p = 0; p < kPorts; ++p) {
        // the count pulse follows the trailer by a cycle
        if (sent_[p] != trailers_[p] && !(sent_[p] + 1 == trailers_[p] && last_trailer_[p] + 2 >= cycle_))
            fail("port %d: %d maps counted as sent, %d trailers seen", p, sent_[p], trailers_[p]);
        sent += sent_[p];
        misses += misses_[p];
        expected += expected_misses_[p];
        late += late_[p];
        if (misses_[p] < expected_misses_[p])
            fail("port %d: %d deadline misses for %d late maps", p, misses_[p], expected_misses_[p]);
    }
    for (const Computation &c : computations_)
        if (!c.sent && c.dispatched + 3 * uint64_t(s_.period) < cycle_)
            ++unsent;
    // at full size a flywheel close starts a guard time late and may miss the scheduler's deadline
    if (s_.clean && (misses > excused_ || unsent))
        fail("%d deadline misses and %d unsent maps in a clean run", misses - excused_, unsent);
    if (!s_.clean && misses == 0)
        fail("no deadline miss in a run built to miss");
    int finished = 0;
    for (const Computation &c : computations_)
        finished += c.finished;
    if (built_ + 1 < finished)
        fail("%d maps built for %d computations", built_, finished);
    if (s_.check_keys && !s_.full && key_checks_ < 50)
        fail("only %d key comparisons", key_checks_);
    std::printf("%-9s %5zu dispatches, %4d maps checked, %3d misses (%d late by the scheduler, %d by the MAC), "
                "%d abandoned, %d unsent, %d key checks, worst slack %lld\n",
                s_.name.c_str(), computations_.size(), maps_checked_, misses, expected, late, abandoned_, unsent,
                key_checks_, static_cast<long long>(worst_slack_));
    if (s_.full)
        std::printf("%-9s slack %lld after markers, %lld after flywheels; latency: close %lld, turnover %lld, "
                    "start %lld, first record %lld\n",
                    s_.name.c_str(), static_cast<long long>(marker_slack_.cycles),
                    static_cast<long long>(flywheel_slack_.cycles), static_cast<long long>(latency_.close),
                    static_cast<long long>(latency_.turnover), static_cast<long long>(latency_.start),
                    static_cast<long long>(latency_.first_record));
}

int Bench::run() {
    for (int p = 0; p < kPorts; ++p) {
        config_[p].n = uint16_t(8 + chance(kMaxRecords - 7));
        config_[p].lead = uint16_t(150 + chance(200));
        config_[p].overhead = uint8_t(chance(8));
        period_[p] = s_.period + (s_.aligned ? 0.0 : double(chance(7)) - 3.0);
        next_boundary_[p] = 50.0 + (s_.aligned ? 0.0 : double(chance(uint32_t(s_.period))));
        mac_frame_[p] = 100 + chance(1000);
        if (s_.full) {
            config_[p].n = 512;
            config_[p].lead = kFullLead;
            config_[p].capacity = 38880;
            period_[p] = s_.period;
            next_boundary_[p] = 50.0 + s_.offset[p / 4];
        }
    }
    for (Transmitter &tx : transmitter_) {
        tx.phase = chance(kWordCycles);
        tx.since_status = int(chance(kStatusInterval));
    }
    link_up_.fill(true);
    last_mode_.fill(0);
    miss_due_.fill(UINT64_MAX);

    top_.rst = 1;
    for (int i = 0; i < 4; ++i) {
        for (int p = 0; p < kPorts; ++p)
            put(&top_.port_config[0], 51 * p, 51, pack_config(config_[p]));
        top_.clk = 0;
        top_.eval();
        top_.clk = 1;
        top_.eval();
    }
    top_.rst = 0;

    const uint64_t end = uint64_t(s_.period * (s_.frames + 3) + 100);
    for (cycle_ = 0; cycle_ < end; ++cycle_) {
        drive();
        top_.clk = 0;
        top_.eval();
        observe();
        top_.clk = 1;
        top_.eval();
    }
    summary();
    return errors_;
}

}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    const uint32_t seed = argc > 1 ? uint32_t(std::strtoul(argv[1], nullptr, 0)) : 1;

    // full size: links 0 and 1 at one boundary and link 2 offset by a sweep across the frame or
    // just before them, then the three links spread evenly
    if (argc > 2 && std::string(argv[2]) == "full") {
        const double rate = argc > 3 ? std::strtod(argv[3], nullptr) : 0.7;
        std::vector<std::pair<std::string, std::array<double, 3>>> staggers;
        for (int step = 0; step < 15; ++step)
            staggers.push_back({"pair+" + std::to_string(750 * step), {0.0, 0.0, 750.0 * step}});
        for (int early : {9, 45, 90, 180, 450})
            staggers.push_back({"early-" + std::to_string(early), {0.0, 0.0, 11250.0 - early}});
        for (int step = 1; step < 15; ++step)
            staggers.push_back({"spread+" + std::to_string(750 * step),
                                {0.0, 750.0 * step, std::fmod(1500.0 * step, 11250.0)}});
        int errors = 0;
        Slack marker, flywheel;
        Latency latency;
        for (size_t i = 0; i < staggers.size(); ++i) {
            if (const char *only = std::getenv("SCHED_ONLY"); only && staggers[i].first != only)
                continue;
            Scenario full;
            full.full = true;
            full.rate = rate;
            full.period = 11250.0;
            full.frames = 6;
            full.full_noise = false;
            full.check_keys = true;
            full.clear_cycles = std::getenv("SCHED_CLEAR") ? std::atoi(std::getenv("SCHED_CLEAR")) : 64;
            full.offset = staggers[i].second;
            full.name = staggers[i].first;
            Bench bench(full, seed * 7919u + uint32_t(i));
            errors += bench.run();
            if (bench.marker_slack().cycles < marker.cycles)
                marker = bench.marker_slack();
            if (bench.flywheel_slack().cycles < flywheel.cycles)
                flywheel = bench.flywheel_slack();
            latency.merge(bench.latency());
        }
        if (marker.where.empty() || flywheel.where.empty()) {
            std::printf("no map of a %s close reached the link\n", marker.where.empty() ? "marker" : "flywheel");
            ++errors;
        }
        std::printf("r = %.2f, worst slack of the last word on the link against the deadline budget:\n", rate);
        std::printf("  windows closed by markers   %5lld cycles (%5.2f us) in %s\n",
                    static_cast<long long>(marker.cycles), double(marker.cycles) / 90.0, marker.where.c_str());
        std::printf("  windows closed by flywheels %5lld cycles (%5.2f us) in %s\n",
                    static_cast<long long>(flywheel.cycles), double(flywheel.cycles) / 90.0, flywheel.where.c_str());
        std::printf("longest latencies in engine cycles:\n");
        std::printf("  window close to dispatch onto a free lane  %3lld\n", static_cast<long long>(latency.close));
        std::printf("  lane end to the next dispatch              %3lld\n", static_cast<long long>(latency.turnover));
        std::printf("  pass 3 start to the header, link idle      %3lld\n", static_cast<long long>(latency.start));
        std::printf("  header to the first record                 %3lld\n", static_cast<long long>(latency.first_record));
        if (latency.close < 0 || latency.turnover < 0 || latency.start < 0 || latency.first_record < 0) {
            std::printf("a latency was never sampled\n");
            ++errors;
        }
        std::printf("%s: %d errors\n", errors ? "FAIL" : "PASS", errors);
        return errors ? 1 : 0;
    }

    std::vector<Scenario> scenarios;
    Scenario steady;
    steady.name = "steady";
    scenarios.push_back(steady);

    Scenario aligned;
    aligned.name = "aligned";
    aligned.aligned = true;
    aligned.full_noise = false;
    aligned.check_keys = true;
    aligned.period = 1200.0;
    aligned.frames = 24;
    scenarios.push_back(aligned);

    Scenario markers;
    markers.name = "markers";
    markers.lost = 0.1;
    markers.late = 0.05;
    markers.jump_port = 5;
    markers.jump_frame = 8;
    markers.stale_port = 2;
    markers.frames = 24;
    scenarios.push_back(markers);

    Scenario loss;
    loss.name = "loss";
    loss.loss_link = 1;
    loss.loss_from = 6;
    loss.loss_to = 11;
    loss.frames = 20;
    scenarios.push_back(loss);

    Scenario host;
    host.name = "host";
    host.host = true;
    host.frames = 24;
    scenarios.push_back(host);

    Scenario transmit;
    transmit.name = "transmit";
    transmit.stall_link = 2;
    transmit.reset_link = 0;
    transmit.clean = false;
    transmit.frames = 20;
    scenarios.push_back(transmit);

    Scenario overload;
    overload.name = "overload";
    overload.slow = true;
    overload.clean = false;
    overload.frames = 16;
    scenarios.push_back(overload);

    int errors = 0;
    for (size_t i = 0; i < scenarios.size(); ++i) {
        Bench bench(scenarios[i], seed * 7919u + uint32_t(i));
        errors += bench.run();
    }
    std::printf("%s: %d errors\n", errors ? "FAIL" : "PASS", errors);
    return errors ? 1 : 0;
}
