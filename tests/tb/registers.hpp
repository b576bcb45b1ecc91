#pragma once

#include <cstdint>

namespace tb::reg {

constexpr uint16_t kId = 0x0000;
constexpr uint16_t kVersion = 0x0001;
constexpr uint16_t kControl = 0x0002;
constexpr uint16_t kAlarm = 0x0003;
constexpr uint16_t kAlarmMask = 0x0004;
constexpr uint16_t kLinkStatus = 0x0005;
constexpr uint16_t kTableAddr = 0x0006;
constexpr uint16_t kTableDataLo = 0x0007;
constexpr uint16_t kTableDataHi = 0x0008;
constexpr uint16_t kTableCmd = 0x0009;
constexpr uint16_t kTableStatus = 0x000A;
constexpr uint16_t kEccCorrected = 0x0011;
constexpr uint16_t kEccUncorrect = 0x0012;

constexpr uint32_t kIdValue = 0x42524F52;

constexpr uint32_t kCmdRead = 1;
constexpr uint32_t kCmdPost = 2;
constexpr uint32_t kCmdCommit = 3;

constexpr uint32_t kTableId = 0;
constexpr uint32_t kTableSla = 1;
constexpr uint32_t kTableContext = 2;
constexpr uint32_t kTableReport = 3;

constexpr uint32_t kPostedQueue = 64;

// per-port registers
constexpr uint16_t port_base(int port) { return static_cast<uint16_t>(0x0100 + 16 * port); }
constexpr uint16_t kSlotsInUse = 0x0;
constexpr uint16_t kCapacity = 0x1;
constexpr uint16_t kBurstOverhead = 0x2;
constexpr uint16_t kLeadTime = 0x3;
constexpr uint16_t kModeControl = 0x4;
constexpr uint16_t kPortStatus = 0x5;
constexpr uint16_t kFrame = 0x6;
constexpr uint16_t kGrantedWords = 0x7;
constexpr uint16_t kReportsAccepted = 0x8;
constexpr uint16_t kReportsRejected = 0x9;
constexpr uint16_t kMapsSent = 0xA;
constexpr uint16_t kDeadlineMisses = 0xB;
constexpr uint16_t kIdleWords = 0xC;
constexpr uint16_t kLbCreditWords = 0xD;
constexpr uint16_t kLbShortfalls = 0xE;

}
