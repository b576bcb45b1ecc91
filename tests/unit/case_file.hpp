#pragma once

#include <filesystem>
#include <string>
#include <vector>

namespace dba::test {

struct CaseResult {
    int scenarios = 0;
    int frames = 0;
    std::vector<std::string> errors;
};

// runs every frame of a hand-worked allocation case through the model
CaseResult run_case_text(const std::string &text, const std::string &name);
CaseResult run_case_file(const std::filesystem::path &path);

std::filesystem::path cases_folder();
std::vector<std::string> allocation_case_names();

}
