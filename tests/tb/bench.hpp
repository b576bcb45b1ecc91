#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "kernel.hpp"
#include "mac.hpp"
#include "qspi.hpp"
#include "scoreboard.hpp"
#include "setup.hpp"

class Vtb_top;
class VerilatedContext;

namespace tb {

// plusargs of the run
struct Options {
    std::string test;
    std::string case_file;
    std::map<std::string, std::string> values;
    std::map<std::string, bool> flags;

    std::string get(const std::string &key, const std::string &fallback = "") const;
    double number(const std::string &key, double fallback) const;
    bool flag(const std::string &key) const { return flags.count(key) != 0; }
};

class Bench {
public:
    Bench(VerilatedContext *context, Vtb_top *top, Setup &setup, const Options &options);

    Kernel kernel;
    Setup &setup;
    const Options &options;
    std::array<std::unique_ptr<Mac>, dba::kLinks> macs;
    std::unique_ptr<QspiHost> host;
    std::unique_ptr<Scoreboard> board;

    Time frame() const { return static_cast<Time>(setup.frame_us * kUs); }

    // board reset, PLL lock, ID check, provisioning and link training
    Task<void> start();
    // the two halves of start: reset and ID check, then provisioning and link training
    Task<bool> power_up();
    Task<bool> bring_up();
    Task<bool> wait_id(Time timeout);
    Task<void> provision_tables(int port);
    Task<void> provision_registers(int port);
    Task<bool> links_up(Time timeout);
    Task<void> frames(double count) { co_await kernel.delay(static_cast<Time>(count * setup.frame_us * kUs)); }

    // a time in the middle of the current frame of a port
    Time mid_frame(int port, double fraction = 0.5) const;

    // rst_n pin
    void set_reset_pin(bool asserted);

    // preload file for the tables, written when the design offers the hook
    void write_table_init(const std::string &path) const;

    uint32_t mode_control(int port) const;

    Vtb_top &top;
};

// The netlist build reaches no signal of the design by name, so its marker and lock
// probes read 0 (tb_top.sv).
#ifdef DBA_NETLIST
constexpr bool kNamedProbes = false;
#else
constexpr bool kNamedProbes = true;
#endif

using TestBody = Task<void> (*)(Bench &);
const std::map<std::string, TestBody> &test_registry();
void add_scenario_tests(std::map<std::string, TestBody> &registry);
void add_link_tests(std::map<std::string, TestBody> &registry);
void add_fault_tests(std::map<std::string, TestBody> &registry);
void add_bank_tests(std::map<std::string, TestBody> &registry);

// register checks at the end of a run; with misses, DEADLINE_MISSES must equal them, and
// ECC_CORRECTED must equal ecc_corrected
Task<void> check_registers(Bench &bench, bool expect_no_rejects, int training_link = -1,
                           const std::array<uint32_t, dba::kPorts> *misses = nullptr,
                           uint32_t ecc_corrected = 0);

// what a run that plants ECC errors or runs ports without reports expects instead
struct RegisterExpect {
    const std::array<uint32_t, dba::kPorts> *misses = nullptr;
    uint32_t ecc_corrected = 0;
    uint32_t ecc_uncorrectable = 0;
    uint32_t reporting_ports = 0xFFF;
};
Task<void> check_registers(Bench &bench, bool expect_no_rejects, int training_link, const RegisterExpect &expect);
void add_engine_tests(std::map<std::string, TestBody> &registry);

// contexts of a port before a computation and after it, from the reference model
struct ContextPair {
    std::array<dba::Context, dba::kSlots> before{};
    std::array<dba::Context, dba::kSlots> after{};
    std::vector<int> order;   // slots in the order the computation writes them back
};
ContextPair computation_contexts(Bench &bench, int port, const std::array<dba::Report, dba::kSlots> &reports,
                                 dba::Mode mode);
// the prefix of the sweep that a cut computation wrote back, found over the host port and given to
// the scoreboard; -1 when a context fits neither side
Task<int> cut_contexts(Bench &bench, int port, const ContextPair &pair);
// an engine reset at a time, and the port registers provisioned again after it
Task<void> engine_reset(Bench &bench, Time when);
Task<void> resume_after_reset(Bench &bench, const std::array<uint32_t, dba::kPorts> &mode_control);
void add_review_tests(std::map<std::string, TestBody> &registry);
void add_decided_tests(std::map<std::string, TestBody> &registry);
void add_latency_tests(std::map<std::string, TestBody> &registry);
void add_counter_tests(std::map<std::string, TestBody> &registry);
void add_marker_tests(std::map<std::string, TestBody> &registry);
void add_spec_tests(std::map<std::string, TestBody> &registry);

// latency-bound figure at the pins (scenarios_latency.cpp)
// The watch takes the scoreboard's on_compute and on_checked, and unwatch clears both.
struct ClassWatch;
std::shared_ptr<ClassWatch> watch_class(Bench &bench, uint32_t mask);
void unwatch(Bench &bench);
void finish_watch(const ClassWatch &watch, uint64_t least_figures, uint64_t least_bursts);

}
