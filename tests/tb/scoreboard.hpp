#pragma once

#include <array>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "dba_model.hpp"
#include "kernel.hpp"
#include "mac.hpp"
#include "qspi.hpp"
#include "setup.hpp"

namespace tb {

class Scoreboard {
public:
    Scoreboard(Kernel &kernel, const Setup &setup, std::array<Mac *, dba::kLinks> macs);

    // from the MAC models and the host
    void map_received(const ReceivedMap &map);
    void boundary(const Boundary &event);
    void link_error(int link, const char *what);
    void committed(int port, const std::vector<PostedEntry> &batch);
    void marker(int link, int local_port, uint32_t frame);
    void peer_lock(int link, bool locked);
    void own_lock(int link, bool locked);

    // from the tests
    void engine_reset_begin();
    void engine_reset_end();
    void transmitter_reset(int link, bool asserted);
    void loss_begin(int link);
    void disturb(int link, Time duration);
    void set_report_slack(FILE *file) { slack_file_ = file; }
    void set_trace(bool trace) { trace_ = trace; }
    // deadlines are not checked before this time, which follows provisioning
    void check_deadlines_from(Time when) { deadlines_from_ = when; }
    // a LEAD_TIME written in mid-run; late maps of a port that allows them are counted, not reported
    void set_lead(int port, uint32_t cycles) { lead_cycles_[port] = cycles; }
    void allow_late(int port, bool allowed) { ports_[port].late_allowed = allowed; }
    // one frame of a port that a test makes late: no map at its boundary and the map after it
    void excuse_frame(int port, uint32_t frame) { ports_[port].excused[frame] = Excused{}; }
    // a window that the design dropped without a computation, named by the frame of its map
    void drop_window(int port, uint32_t frame) { ports_[port].dropped.insert(frame); }
    // maps that the design sent while a test kept the MAC's receiver out of lock
    void add_unseen_maps(int port, uint64_t count) { ports_[port].epoch_maps += count; }
    void write_digest(const std::string &path);
    void compare_digest(const std::string &path, uint32_t port_mask);

    // queries for the tests
    uint64_t maps_checked(int port) const { return ports_[port].maps; }
    uint64_t maps_since_reset(int port) const { return ports_[port].epoch_maps; }
    uint64_t maps_checked() const;
    int last_mode(int port) const { return ports_[port].last_mode; }
    uint64_t late_maps(int port) const { return ports_[port].late; }
    struct Excused {
        bool empty_at_boundary = false;
        bool arrived = false;
        Time arrival = 0;
    };
    Excused excused(int port, uint32_t frame) const {
        auto found = ports_[port].excused.find(frame);
        return found == ports_[port].excused.end() ? Excused{} : found->second;
    }
    const dba::PortState &state(int port) const { return ports_[port].state; }
    // a context that a test has read back from the design, such as after a cut computation
    void set_context(int port, int slot, const dba::Context &context) { ports_[port].state.context[slot] = context; }

    // tables written before the run by the design's preload hook
    void preload(const Setup &setup);

    // a slot whose row the computation of a frame reads with an uncorrectable word, which that
    // computation takes as invalid
    void unreadable(int port, uint32_t frame, int slot) { unreadable_.insert({port, frame, slot}); }

    // every computation of the model, with the port's state before it
    std::function<void(int port, uint32_t frame, dba::Mode mode, const dba::PortState &before,
                       const std::array<dba::Report, dba::kSlots> &reports)>
        on_compute;

    // every checked map, for test-specific checks
    std::function<void(int port, uint32_t frame, const std::vector<uint64_t> &payloads)> on_checked;

    void finish();
    void summary() const;

private:
    struct PortTrack {
        dba::PortState state;
        std::vector<std::vector<PostedEntry>> batches;
        size_t applied = 0;
        int transitions = 0;
        int last_mode = 0;
        bool have_last = false;
        uint32_t last_frame = 0;
        bool has_first_marker = false;
        uint32_t first_marker = 0;
        std::map<uint32_t, Time> boundary_time;
        uint64_t epoch_maps = 0;
        bool awaiting_rejoin = false;
        uint32_t relock_frame = 0;
        bool has_rejoin_marker = false;
        uint32_t rejoin_marker = 0;
        bool static_allowed = false;
        uint32_t static_allowed_until = 0;
        bool late_allowed = false;
        uint64_t late = 0;
        std::map<uint32_t, Excused> excused;
        std::set<uint32_t> dropped;
        uint64_t maps = 0, records = 0, gaps = 0, slack_count = 0;
        double slack_min = 1e18, slack_sum = 0;
    };

    struct LinkTrack {
        bool loss_expected = false;
        bool loss_active = false;
        Time loss_start = 0;
        Time disturbed_until = 0;
        bool ever_locked = false;
        bool ever_lost = false;
        bool transmitter_in_reset = false;
    };

    void apply_batches(PortTrack &track, size_t count);
    void apply_entry(PortTrack &track, const PostedEntry &entry, dba::PortConfig &config);
    dba::MapResult compute(int port, uint32_t frame, dba::Mode mode);
    dba::Mode missed_mode(int port, uint32_t frame) const;
    bool disturbed(int link) const;

    Kernel &kernel_;
    const Setup &setup_;
    std::array<Mac *, dba::kLinks> macs_;
    std::array<PortTrack, dba::kPorts> ports_{};
    std::array<LinkTrack, dba::kLinks> links_{};
    std::array<uint32_t, dba::kPorts> lead_cycles_{};
    bool engine_in_reset_ = false;
    Time engine_settled_ = 0;
    FILE *slack_file_ = nullptr;
    bool trace_ = false;
    Time deadlines_from_ = kNever;
    FILE *digest_ = nullptr;
    std::map<std::pair<int, uint32_t>, std::vector<uint64_t>> reference_;
    uint32_t reference_mask_ = 0;
    uint64_t reference_compared_ = 0;
    bool reference_loaded_ = false;
    std::set<std::tuple<int, uint32_t, int>> unreadable_;
};

}
