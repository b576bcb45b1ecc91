#pragma once

#include <cstdint>
#include <vector>

// packed structs as Verilator flattens them: the first member is the most significant
class BitWriter {
public:
    explicit BitWriter(int width) : words_((width + 31) / 32, 0), position_(width) {}

    BitWriter &put(int width, uint64_t value) {
        position_ -= width;
        for (int i = 0; i < width; ++i)
            if ((value >> i) & 1) words_[(position_ + i) / 32] |= 1u << ((position_ + i) % 32);
        return *this;
    }

    const uint32_t *words() const { return words_.data(); }
    uint64_t value() const {
        uint64_t low = words_.empty() ? 0 : words_[0];
        uint64_t high = words_.size() > 1 ? words_[1] : 0;
        return low | (high << 32);
    }

private:
    std::vector<uint32_t> words_;
    int position_;
};

class BitReader {
public:
    BitReader(const uint32_t *words, int width) : words_(words), position_(width) {}

    uint64_t get(int width) {
        position_ -= width;
        uint64_t value = 0;
        for (int i = 0; i < width; ++i)
            value |= uint64_t((words_[(position_ + i) / 32] >> ((position_ + i) % 32)) & 1) << i;
        return value;
    }

private:
    const uint32_t *words_;
    int position_;
};

template <typename Wide>
void copy_words(Wide &target, const BitWriter &source, int width) {
    for (int i = 0; i < (width + 31) / 32; ++i) target[i] = source.words()[i];
}
