#include "dba_model.hpp"

namespace dba {

namespace {

uint64_t field(uint64_t value, int low, int width) {
    return (value & ((uint64_t{1} << width) - 1)) << low;
}

uint64_t extract(uint64_t bits, int low, int width) {
    return (bits >> low) & ((uint64_t{1} << width) - 1);
}

}

uint32_t pack_id(const IdWord &id) {
    return static_cast<uint32_t>(field(id.alloc_id, 0, 14) | field(id.onu_id, 14, 10) |
                                 field(id.first, 24, 1) | field(id.valid, 25, 1) |
                                 field(id.burst_profile, 26, 2));
}

IdWord unpack_id(uint32_t bits) {
    IdWord id;
    id.alloc_id = static_cast<uint16_t>(extract(bits, 0, 14));
    id.onu_id = static_cast<uint16_t>(extract(bits, 14, 10));
    id.first = extract(bits, 24, 1);
    id.valid = extract(bits, 25, 1);
    id.burst_profile = static_cast<uint8_t>(extract(bits, 26, 2));
    return id;
}

uint64_t pack_sla(const SlaWord &sla) {
    return field(sla.f, 0, 18) | field(sla.a, 18, 18) | field(sla.m, 36, 18) | field(sla.w, 54, 8) |
           field(sla.na, 62, 1) | field(sla.lb, 63, 1);
}

SlaWord unpack_sla(uint64_t bits) {
    SlaWord sla;
    sla.f = static_cast<uint32_t>(extract(bits, 0, 18));
    sla.a = static_cast<uint32_t>(extract(bits, 18, 18));
    sla.m = static_cast<uint32_t>(extract(bits, 36, 18));
    sla.w = static_cast<uint8_t>(extract(bits, 54, 8));
    sla.na = extract(bits, 62, 1);
    sla.lb = extract(bits, 63, 1);
    return sla;
}

uint64_t pack_context(const Context &context) {
    return field(context.frac_f, 0, 2) | field(context.frac_a, 2, 2) | field(context.frac_m, 4, 2) |
           field(context.poll_age, 6, 8) | field(context.last_grant, 16, 16) |
           field(context.bucket, 44, 20);
}

Context unpack_context(uint64_t bits) {
    Context context;
    context.frac_f = static_cast<uint8_t>(extract(bits, 0, 2));
    context.frac_a = static_cast<uint8_t>(extract(bits, 2, 2));
    context.frac_m = static_cast<uint8_t>(extract(bits, 4, 2));
    context.poll_age = static_cast<uint8_t>(extract(bits, 6, 8));
    context.last_grant = static_cast<uint16_t>(extract(bits, 16, 16));
    context.bucket = static_cast<uint32_t>(extract(bits, 44, 20));
    return context;
}

uint32_t pack_report_row(const Report &report) {
    return static_cast<uint32_t>(field(report.demand, 0, 24) | field(report.present, 24, 1));
}

Report unpack_report_row(uint32_t bits) {
    Report report;
    report.demand = static_cast<uint32_t>(extract(bits, 0, 24));
    report.present = extract(bits, 24, 1);
    return report;
}

}
