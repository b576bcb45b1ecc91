cmake_minimum_required(VERSION 3.20)
project(brora_dba CXX)

set(CMAKE_CXX_STANDARD 20)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
set(CMAKE_CXX_FLAGS_RELEASE "-O2")

enable_testing()
add_subdirectory(model)
add_subdirectory(tests/unit)
