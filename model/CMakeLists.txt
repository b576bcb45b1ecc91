cmake_minimum_required(VERSION 3.20)
project(dba_model LANGUAGES CXX)

# standalone builds default to -O2; a parent project keeps its own flags
if(CMAKE_CURRENT_SOURCE_DIR STREQUAL CMAKE_SOURCE_DIR)
  if(NOT CMAKE_BUILD_TYPE)
    set(CMAKE_BUILD_TYPE Release CACHE STRING "build type" FORCE)
  endif()
  set(CMAKE_CXX_FLAGS_RELEASE "-O2 -DNDEBUG" CACHE STRING "release flags" FORCE)
endif()

add_library(dba_model STATIC
  src/allocation.cpp
  src/link.cpp
  src/tables.cpp)
target_include_directories(dba_model PUBLIC ${CMAKE_CURRENT_SOURCE_DIR}/include)
target_compile_features(dba_model PUBLIC cxx_std_20)
target_compile_options(dba_model PRIVATE -Wall -Wextra)

add_executable(dba_model_cli src/dba_model_cli.cpp)
target_link_libraries(dba_model_cli PRIVATE dba_model)
target_compile_options(dba_model_cli PRIVATE -Wall -Wextra)

set_target_properties(dba_model dba_model_cli PROPERTIES CXX_EXTENSIONS OFF)
