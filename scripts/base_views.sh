#!/usr/bin/env bash
# ============================================================================
# base_views.sh : partition views of release 1.1 for the top's layout
# ============================================================================
#
# usage: scripts/base_views.sh OUTPUT_DIR [RELEASE_BUILD]
#
# The top keeps the layout of release 1.1, so it is placed, routed and taken
# through the ECO stage with the partitions' LEF and timing views of that
# release. This script lays out both partitions from the sources of the
# release commit, in a tree of its own, or takes their results from
# RELEASE_BUILD (the build folder of a checkout of that commit), and writes
# each view with the project's header in place of the writer's line,
# compressed without a time stamp.

set -euo pipefail

commit=e59626fe9fe9023de1cb593d6ee53c4d94247ae4
output=${1:?usage: $0 OUTPUT_DIR [RELEASE_BUILD]}
release_build=${2:-}

root="$(cd "$(dirname "$0")/.." && pwd)"

if [ -z "${release_build}" ]; then
  work="${root}/build/base_views"
  rm -rf "${work}"
  mkdir -p "${work}/tree"
  if ! git -C "${root}" cat-file -e "${commit}^{commit}" 2> /dev/null; then
    echo "base_views: commit ${commit} is not in this repository"
    exit 1
  fi
  git -C "${root}" archive "${commit}" | tar -x -C "${work}/tree"
  make -C "${work}/tree" synth-libs > "${work}/layout.log" 2>&1
  make -C "${work}/tree" -j 2 layout-oqa_slice layout-oqa_merge >> "${work}/layout.log" 2>&1 || {
    tail -n 20 "${work}/layout.log"
    echo "base_views: layout of the partitions of ${commit} failed"
    exit 1
  }
  release_build="${work}/tree/build"
fi

mkdir -p "${output}"
for level in oqa_slice oqa_merge; do
  results="${release_build}/${level}/flow/results/asap7/${level}/base"
  for view in "${level}.lef" "${level}_slow.lib" "${level}_fast.lib" "${level}_typical.lib"; do
    if [ ! -s "${results}/${view}" ]; then
      echo "base_views: ${results}/${view} is missing"
      exit 1
    fi
    header="${view} of release 1.1, written by scripts/base_views.sh from commit ${commit}. Do not edit."
    case "${view}" in
      *.lef) header="# ${header}" ;;
      *)     header="/* ${header} */" ;;
    esac
    first=$(head -n 1 "${results}/${view}")
    if ! [[ "${first}" =~ ^(#|/\*).*generated ]]; then
      echo "base_views: ${results}/${view} does not start with the writer's line"
      exit 1
    fi
    {
      echo "${header}"
      tail -n +2 "${results}/${view}"
    } | gzip -n -9 > "${output}/${view}.gz"
  done
done
ls -l "${output}"
