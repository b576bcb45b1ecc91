#include "bench.hpp"

#include <algorithm>
#include <cinttypes>
#include <cstdlib>
#include <vector>

#include "Vtb_top.h"
#include "log.hpp"
#include "registers.hpp"
#include "verilated.h"

namespace tb {

std::string Options::get(const std::string &key, const std::string &fallback) const {
    auto found = values.find(key);
    return found == values.end() ? fallback : found->second;
}

double Options::number(const std::string &key, double fallback) const {
    auto found = values.find(key);
    if (found == values.end())
        return fallback;
    char *end = nullptr;
    double value = std::strtod(found->second.c_str(), &end);
    if (*end != '\0') {
        std::printf("plusarg %s=%s is not a number\n", key.c_str(), found->second.c_str());
        std::exit(2);
    }
    return value;
}

Bench::Bench(VerilatedContext *context, Vtb_top *top_model, Setup &run_setup, const Options &run_options)
    : kernel(context, top_model), setup(run_setup), options(run_options), top(*top_model) {
    std::array<Mac *, dba::kLinks> raw{};
    for (int m = 0; m < dba::kLinks; ++m) {
        macs[m] = std::make_unique<Mac>(kernel, setup, m);
        raw[m] = macs[m].get();
    }
    macs[0]->attach(&top.link0_rx_clk, &top.link0_rx_d, &top.link0_tx_clk, &top.link0_tx_d);
    macs[1]->attach(&top.link1_rx_clk, &top.link1_rx_d, &top.link1_tx_clk, &top.link1_tx_d);
    macs[2]->attach(&top.link2_rx_clk, &top.link2_rx_d, &top.link2_tx_clk, &top.link2_tx_d);
    host = std::make_unique<QspiHost>(kernel, &top.qspi_sck, &top.qspi_cs_n, &top.host_io_out, &top.host_io_oe,
                                      &top.host_io_in);
    board = std::make_unique<Scoreboard>(kernel, setup, raw);

    for (auto &mac : macs) {
        mac->set_train_on_own_loss(options.get("mac_training", "peer") == "own_or_peer");
        Scoreboard *sb = board.get();
        mac->on_map = [sb](const ReceivedMap &map) { sb->map_received(map); };
        mac->on_boundary = [sb](const Boundary &event) { sb->boundary(event); };
        mac->on_link_error = [sb](int link, const char *what) { sb->link_error(link, what); };
        mac->on_peer_lock = [sb](int link, bool locked) { sb->peer_lock(link, locked); };
        mac->on_own_lock = [sb](int link, bool locked) { sb->own_lock(link, locked); };
        mac->on_marker = [sb](int link, int q, uint32_t frame) { sb->marker(link, q, frame); };
        kernel.add_actor(&mac->transmitter);
        kernel.add_actor(&mac->receiver);
        MacReceiver *receiver = &mac->receiver;
        Kernel *k = &kernel;
        kernel.add_observer([receiver, k] { receiver->observe(k->now()); });
    }
    Scoreboard *sb = board.get();
    host->on_commit = [sb](int port, const std::vector<PostedEntry> &batch) { sb->committed(port, batch); };

    // the design loads the tables from this file itself when it offers the hook
    if (options.flag("preload")) {
        std::string path = options.get("dba_table_init");
        if (path.empty()) {
            std::printf("+preload needs +dba_table_init=FILE\n");
            std::exit(2);
        }
        write_table_init(path);
        board->preload(setup);
    }

    board->set_trace(options.flag("trace"));
    top.rst_n = 0;
    top.probe_enable = 0;
}

void Bench::set_reset_pin(bool asserted) {
    top.rst_n = asserted ? 0 : 1;
    kernel.touch();
}

Time Bench::mid_frame(int port, double fraction) const {
    const Mac &mac = *macs[port / 4];
    Time next = mac.next_boundary_estimate(port % 4);
    Time length = frame();
    Time target = next - length + static_cast<Time>(fraction * length);
    return target > kernel.now() ? target : target + length;
}

uint32_t Bench::mode_control(int port) const {
    const dba::PortConfig &config = setup.ports[port].config;
    return (config.static_mode ? 1u : 0u) | (uint32_t{config.poll_interval} << 8) | (uint32_t{config.poll_words} << 16);
}

Task<bool> Bench::wait_id(Time timeout) {
    Time end = kernel.now() + timeout;
    while (kernel.now() < end) {
        uint32_t id = co_await host->read_one(reg::kId);
        if (id == reg::kIdValue)
            co_return true;
        co_await kernel.delay(2 * kUs);
    }
    co_return false;
}

Task<void> Bench::provision_tables(int port) {
    const PortSetup &own = setup.ports[port];
    for (int s = 0; s < own.config.n; ++s) {
        const SlotSetup &slot = own.slots[s];
        if (!slot.id.valid && slot.sla.f == 0 && slot.sla.a == 0 && slot.sla.m == 0)
            continue;
        if (host->batch_size() + 2 > reg::kPostedQueue - 8) {
            co_await host->commit(port);
            co_await host->wait_posted_room(reg::kPostedQueue, 40 * setup.frame_us * kUs);
        }
        uint32_t context = static_cast<uint32_t>(dba::kSlots * port + s);
        PostedEntry id;
        id.table_address = (reg::kTableId << 16) | context;
        id.data = dba::pack_id(slot.id);
        co_await host->post(id);
        PostedEntry sla;
        sla.table_address = (reg::kTableSla << 16) | context;
        sla.data = dba::pack_sla(slot.sla);
        co_await host->post(sla);
    }
}

Task<void> Bench::provision_registers(int port) {
    const PortSetup &own = setup.ports[port];
    co_await host->post_port_registers(port, own.config.n, own.config.capacity, own.config.overhead, own.lead_cycles,
                                       mode_control(port));
    co_await host->commit(port);
}

void Bench::write_table_init(const std::string &path) const {
    std::vector<std::pair<unsigned, uint64_t>> ids, slas;
    for (int port = 0; port < dba::kPorts; ++port)
        for (int s = 0; s < dba::kSlots; ++s) {
            const SlotSetup &slot = setup.ports[port].slots[s];
            if (!slot.id.valid)
                continue;
            unsigned context = static_cast<unsigned>(dba::kSlots * port + s);
            ids.emplace_back(context, dba::pack_id(slot.id));
            slas.emplace_back(context, dba::pack_sla(slot.sla));
        }

    // planted faults for the checks of the preload; the scoreboard keeps the right words
    std::string fault = options.get("table_init_fault");
    if (!fault.empty() && slas.empty()) {
        std::printf("+table_init_fault=%s needs a valid slot\n", fault.c_str());
        std::exit(2);
    }
    if (fault == "data") {
        // bit 2 is the lowest whole word of F, so the fixed grant moves by one word
        slas.front().second ^= uint64_t{1} << 2;
        std::printf("table preload fault: bit 2 of the SLA word of context %04x flipped\n", slas.front().first);
    } else if (fault == "context") {
        auto other = std::find_if(slas.begin(), slas.end(),
                                  [&](const auto &entry) { return entry.second != slas.front().second; });
        if (other == slas.end()) {
            std::printf("+table_init_fault=context needs two different SLA words\n");
            std::exit(2);
        }
        std::printf("table preload fault: SLA words of contexts %04x and %04x swapped\n", slas.front().first,
                    other->first);
        std::swap(slas.front().first, other->first);
    } else if (!fault.empty()) {
        std::printf("+table_init_fault=%s: the faults are data and context\n", fault.c_str());
        std::exit(2);
    }

    FILE *file = std::fopen(path.c_str(), "w");
    if (!file) {
        Log::get().error("cannot write %s", path.c_str());
        return;
    }
    for (const auto &[context, data] : ids)
        std::fprintf(file, "0 %04x %016" PRIx64 "\n", context, data);
    for (const auto &[context, data] : slas)
        std::fprintf(file, "1 %04x %016" PRIx64 "\n", context, data);
    std::fclose(file);
}

Task<bool> Bench::links_up(Time timeout) {
    Time end = kernel.now() + timeout;
    while (kernel.now() < end) {
        bool up = true;
        for (auto &mac : macs)
            up &= mac->receiver.locked && mac->peer_locked();
        if (up)
            co_return true;
        co_await kernel.delay(kUs);
    }
    for (auto &mac : macs)
        if (!(mac->receiver.locked && mac->peer_locked()))
            Log::get().error("link %d did not come up: MAC receiver %s, design receiver %s", mac->link,
                             mac->receiver.locked ? "locked" : "not locked",
                             mac->peer_locked() ? "locked" : "not locked");
    co_return false;
}

Task<void> Bench::start() {
    if (co_await power_up())
        co_await bring_up();
}

Task<bool> Bench::power_up() {
    Log &log = Log::get();

    // no window closes before every port has its own slot count
    for (auto &mac : macs)
        mac->hold_markers(true);
    set_reset_pin(true);
    co_await kernel.delay(2 * kUs);
    set_reset_pin(false);

    if (!co_await wait_id(60 * kUs)) {
        log.error("ID register never read 0x%08x after reset", reg::kIdValue);
        kernel.stop();
        co_return false;
    }
    log.info("ID register reads 0x%08x", reg::kIdValue);
    co_return true;
}

Task<bool> Bench::bring_up() {
    Log &log = Log::get();
    for (int port = 0; port < dba::kPorts; ++port)
        co_await provision_registers(port);
    if (!co_await links_up(100 * kUs)) {
        kernel.stop();
        co_return false;
    }
    if (!co_await host->wait_posted_empty(20 * frame())) {
        log.error("posted queue did not drain after the port registers");
        kernel.stop();
        co_return false;
    }
    for (auto &mac : macs)
        mac->hold_markers(false);
    board->check_deadlines_from(kernel.now() + 3 * frame());

    bool preload = options.flag("preload");
    if (!preload)
        for (int port = 0; port < dba::kPorts; ++port) {
            co_await provision_tables(port);
            if (host->batch_size() > 0)
                co_await host->commit(port);
        }
    if (!co_await host->wait_posted_empty(20 * frame())) {
        log.error("posted queue did not drain after provisioning");
        kernel.stop();
        co_return false;
    }
    log.info("provisioned %s, %" PRIu64 " QSPI transactions", preload ? "registers (tables preloaded)" : "all ports",
             host->transactions);
    for (auto &mac : macs)
        mac->set_origin();
    co_return true;
}

}
