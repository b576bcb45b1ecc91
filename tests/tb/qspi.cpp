#include "qspi.hpp"

#include "log.hpp"
#include "registers.hpp"

namespace tb {

QspiHost::QspiHost(Kernel &kernel, uint8_t *sck, uint8_t *cs_n, uint8_t *io_out, uint8_t *io_oe,
                   const uint8_t *io_in)
    : kernel_(kernel), sck_(sck), cs_n_(cs_n), io_out_(io_out), io_oe_(io_oe), io_in_(io_in) {
    *sck_ = 0;
    *cs_n_ = 1;
    *io_out_ = 0;
    *io_oe_ = 0;
}

Task<void> QspiHost::acquire() {
    while (busy_)
        co_await kernel_.delay(100 * kNs);
    busy_ = true;
}

// Mode 0: the host drives after the falling edge, the slave samples on the rising
// edge, and read data is sampled 20 ns before the rising edge that ends its cycle.
Task<void> QspiHost::transfer(uint8_t command, uint16_t address, const std::vector<uint32_t> &out,
                              int read_words, std::vector<uint32_t> *in, int cut_after_cycles) {
    co_await acquire();
    ++transactions;
    Time half = static_cast<Time>(500.0 * kNs / sck_mhz);

    std::vector<int> nibbles;
    nibbles.push_back(command >> 4);
    nibbles.push_back(command & 0xF);
    for (int i = 3; i >= 0; --i)
        nibbles.push_back((address >> (4 * i)) & 0xF);
    size_t host_cycles = nibbles.size();
    for (uint32_t word : out)
        for (int i = 7; i >= 0; --i)
            nibbles.push_back((word >> (4 * i)) & 0xF);
    host_cycles = nibbles.size();
    size_t dummy = read_words > 0 ? 8 : 0;
    size_t total = host_cycles + dummy + 8 * static_cast<size_t>(read_words);
    if (cut_after_cycles >= 0 && static_cast<size_t>(cut_after_cycles) < total)
        total = static_cast<size_t>(cut_after_cycles);

    *cs_n_ = 0;
    *sck_ = 0;
    kernel_.touch();
    uint32_t collected = 0;
    for (size_t cycle = 0; cycle < total; ++cycle) {
        // falling edge (or CS fall for the first cycle)
        *sck_ = 0;
        if (cycle < host_cycles) {
            *io_out_ = static_cast<uint8_t>(nibbles[cycle]);
            *io_oe_ = 1;
        } else {
            *io_oe_ = 0;
        }
        kernel_.touch();
        co_await kernel_.delay(half - 20 * kNs);

        // read data of this cycle
        if (cycle >= host_cycles + dummy) {
            collected = (collected << 4) | (*io_in_ & 0xFu);
            if ((cycle - host_cycles - dummy) % 8 == 7) {
                in->push_back(collected);
                collected = 0;
            }
        }
        co_await kernel_.delay(20 * kNs);
        *sck_ = 1;
        kernel_.touch();
        co_await kernel_.delay(half);
    }
    *sck_ = 0;
    *io_oe_ = 0;
    kernel_.touch();
    co_await kernel_.delay(half);
    *cs_n_ = 1;
    kernel_.touch();
    co_await kernel_.delay(2 * half);
    release();
}

Task<void> QspiHost::write(uint16_t address, std::vector<uint32_t> words, int cut_after_cycles, uint8_t command) {
    co_await transfer(command, address, words, 0, nullptr, cut_after_cycles);
}

Task<std::vector<uint32_t>> QspiHost::read(uint16_t address, int count) {
    std::vector<uint32_t> words;
    co_await transfer(0xEB, address, {}, count, &words, -1);
    co_return words;
}

Task<uint32_t> QspiHost::read_one(uint16_t address) {
    std::vector<uint32_t> words = co_await read(address, 1);
    co_return words.empty() ? 0 : words[0];
}

Task<uint32_t> QspiHost::table_status() { co_return co_await read_one(reg::kTableStatus); }

Task<QspiHost::TableResult> QspiHost::table_read(uint32_t table, uint32_t context) {
    TableResult result;
    co_await write(reg::kTableAddr, {(table << 16) | context});
    co_await write_one(reg::kTableCmd, reg::kCmdRead);
    uint32_t status = 1;
    for (int poll = 0; poll < 50 && (status & 1); ++poll)
        status = co_await table_status();
    if (status & 1) {
        result.timed_out = true;
        co_return result;
    }
    result.error = (status >> 1) & 1;
    std::vector<uint32_t> data = co_await read(reg::kTableDataLo, 2);
    result.data = (uint64_t{data[1]} << 32) | data[0];
    co_return result;
}

Task<bool> QspiHost::wait_posted_room(uint32_t entries, Time timeout) {
    Time end = kernel_.now() + timeout;
    while (true) {
        uint32_t status = co_await table_status();
        uint32_t posted = (status >> 8) & 0xFF;
        if (posted + entries <= reg::kPostedQueue)
            co_return true;
        if (kernel_.now() > end)
            co_return false;
        co_await kernel_.delay(2 * kUs);
    }
}

Task<bool> QspiHost::wait_posted_empty(Time timeout) { co_return co_await wait_posted_room(reg::kPostedQueue, timeout); }

Task<void> QspiHost::post(const PostedEntry &entry) {
    if (entry.is_register) {
        co_await write(static_cast<uint16_t>(reg::port_base(entry.port) + entry.offset), {entry.value});
    } else {
        co_await write(reg::kTableAddr, {entry.table_address, static_cast<uint32_t>(entry.data),
                                         static_cast<uint32_t>(entry.data >> 32), reg::kCmdPost});
    }
    batch_.push_back(entry);
}

Task<void> QspiHost::post_port_registers(int port, uint32_t slots, uint32_t capacity, uint32_t overhead,
                                         uint32_t lead, uint32_t mode_control) {
    co_await write(reg::port_base(port), {slots, capacity, overhead, lead, mode_control});
    const std::pair<uint16_t, uint32_t> posted[] = {
        {reg::kSlotsInUse, slots}, {reg::kCapacity, capacity}, {reg::kBurstOverhead, overhead},
        {reg::kModeControl, mode_control}};
    for (auto [offset, value] : posted) {
        PostedEntry entry;
        entry.is_register = true;
        entry.port = port;
        entry.offset = offset;
        entry.value = value;
        batch_.push_back(entry);
    }
}

Task<void> QspiHost::commit(int port) {
    co_await write_one(reg::kTableCmd, reg::kCmdCommit | (static_cast<uint32_t>(port) << 4));
    if (on_commit)
        on_commit(port, batch_);
    batch_.clear();
}

}
