#pragma once

#include <cstdint>
#include <functional>
#include <optional>
#include <vector>

#include "kernel.hpp"

namespace tb {

// one entry of a batch of posted writes
struct PostedEntry {
    bool is_register = false;
    uint32_t table_address = 0;   // TABLE_ADDR value for a table entry
    uint64_t data = 0;
    int port = 0;                 // port of a per-port register
    uint16_t offset = 0;
    uint32_t value = 0;
};

class QspiHost {
public:
    QspiHost(Kernel &kernel, uint8_t *sck, uint8_t *cs_n, uint8_t *io_out, uint8_t *io_oe, const uint8_t *io_in);

    // quad transactions; cut_after_cycles ends a transaction early by raising CS
    Task<void> write(uint16_t address, std::vector<uint32_t> words, int cut_after_cycles = -1,
                     uint8_t command = 0x38);
    Task<std::vector<uint32_t>> read(uint16_t address, int count);
    Task<uint32_t> read_one(uint16_t address);
    Task<void> write_one(uint16_t address, uint32_t value) { return write(address, {value}); }

    // table access through the engine
    struct TableResult {
        bool error = false;
        bool timed_out = false;
        uint64_t data = 0;
    };
    Task<TableResult> table_read(uint32_t table, uint32_t context);
    Task<uint32_t> table_status();
    Task<bool> wait_posted_room(uint32_t entries, Time timeout);
    Task<bool> wait_posted_empty(Time timeout);
    Task<void> post(const PostedEntry &entry);
    Task<void> commit(int port);
    // N_SLOTS to MODE_CONTROL of one port in one burst; LEAD_TIME is written at once, the rest is posted
    Task<void> post_port_registers(int port, uint32_t slots, uint32_t capacity, uint32_t overhead, uint32_t lead,
                                   uint32_t mode_control);
    size_t batch_size() const { return batch_.size(); }

    // every commit is reported with the entries of its batch
    std::function<void(int port, const std::vector<PostedEntry> &)> on_commit;

    uint64_t transactions = 0;
    double sck_mhz = 10.0;

private:
    Task<void> acquire();
    void release() { busy_ = false; }
    Task<void> transfer(uint8_t command, uint16_t address, const std::vector<uint32_t> &out, int read_words,
                        std::vector<uint32_t> *in, int cut_after_cycles);

    Kernel &kernel_;
    uint8_t *sck_;
    uint8_t *cs_n_;
    uint8_t *io_out_;
    uint8_t *io_oe_;
    const uint8_t *io_in_;
    bool busy_ = false;
    std::vector<PostedEntry> batch_;
};

}
