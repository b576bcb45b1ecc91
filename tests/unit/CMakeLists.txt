find_package(GTest REQUIRED)
include(GoogleTest)
enable_testing()

add_executable(model_tests
    allocation_tests.cpp
    case_file.cpp
    case_tests.cpp
    latency_class_tests.cpp
    link_tests.cpp
    map_check.cpp
    rate_tests.cpp
)
target_compile_features(model_tests PRIVATE cxx_std_20)
target_include_directories(model_tests PRIVATE ${CMAKE_CURRENT_SOURCE_DIR}/../../model/include)
target_compile_definitions(model_tests PRIVATE
    DBA_CASES_DIR="${CMAKE_CURRENT_SOURCE_DIR}/../cases")
target_link_libraries(model_tests PRIVATE dba_model GTest::gtest_main)

gtest_discover_tests(model_tests DISCOVERY_TIMEOUT 60)
