#include "case_file.hpp"

#include <gtest/gtest.h>

#include <cctype>

namespace dba::test {
namespace {

class AllocationCase : public ::testing::TestWithParam<std::string> {};

TEST_P(AllocationCase, MatchesHandWorkedRecords)
{
    CaseResult result = run_case_file(cases_folder() / GetParam());
    EXPECT_GT(result.frames, 0);
    for (const std::string &error : result.errors)
        ADD_FAILURE() << error;
}

std::string case_label(const ::testing::TestParamInfo<std::string> &info)
{
    std::string label = info.param.substr(0, info.param.rfind('.'));
    for (char &c : label)
        if (!std::isalnum(static_cast<unsigned char>(c)))
            c = '_';
    return label;
}

INSTANTIATE_TEST_SUITE_P(Files, AllocationCase, ::testing::ValuesIn(allocation_case_names()),
                         case_label);

TEST(CaseFolder, HoldsTheAllocationCases)
{
    std::vector<std::string> names = allocation_case_names();
    EXPECT_GE(names.size(), 10u) << "case folder " << cases_folder();
}

// the runner itself must fail on bad input

const char *kEmptyPort = R"(
port n=1 capacity=10 overhead=0
slot 0 alloc=1 onu=1 first=1 valid=0 profile=0 f=0 a=0 m=0 w=0 na=0
frame mode=dynamic
)";

TEST(CaseRunner, AcceptsAnEmptyMap)
{
    CaseResult result = run_case_text(std::string(kEmptyPort) + "map end=0 idle=10 start=0\n", "empty");
    EXPECT_EQ(result.frames, 1);
    EXPECT_TRUE(result.errors.empty()) << result.errors.front();
}

TEST(CaseRunner, RejectsAWrongMapEnd)
{
    CaseResult result = run_case_text(std::string(kEmptyPort) + "map end=1 idle=9 start=0\n", "wrong");
    EXPECT_FALSE(result.errors.empty());
}

TEST(CaseRunner, RejectsAMissingRecord)
{
    CaseResult result = run_case_text(
        std::string(kEmptyPort) +
            "grant slot=0 alloc=1 profile=0 rr=1 poll=0 start=0 size=1 g1=1 g2=0 g3=0\n"
            "map end=0 idle=10 start=0\n",
        "missing");
    EXPECT_FALSE(result.errors.empty());
}

TEST(CaseRunner, RejectsAnUnparsedLine)
{
    CaseResult result = run_case_text(std::string(kEmptyPort) + "map end=0 idle=10 start=0\nbogus 1\n", "bad");
    EXPECT_FALSE(result.errors.empty());
}

TEST(CaseRunner, RejectsAFrameWithoutMapLine)
{
    CaseResult result = run_case_text(kEmptyPort, "nomap");
    EXPECT_FALSE(result.errors.empty());
}

TEST(CaseRunner, RejectsAnUnknownKey)
{
    CaseResult result = run_case_text(std::string(kEmptyPort) + "map end=0 idle=10 start=0 stop=1\n", "key");
    EXPECT_FALSE(result.errors.empty());
}

TEST(CaseRunner, RejectsTextWithoutFrames)
{
    CaseResult result = run_case_text("# nothing here\n", "blank");
    EXPECT_FALSE(result.errors.empty());
}

}
}
