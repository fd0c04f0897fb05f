#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_murphi.sh
# Builds and checks the Murphi models
# ----------------------------------------------------------------------

set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
out="${1:-${root}/build/model}"
threads="${MODEL_THREADS:-4}"
limit_seconds=300
models=(page_lifecycle reclaim_pipeline)

for tool in rumur cc timeout; do
  if ! command -v "${tool}" > /dev/null; then
    echo "run_murphi: ${tool} not found" >&2
    exit 1
  fi
done

mkdir -p "${out}"
out="$(cd "${out}" && pwd)"
status=0

for model in "${models[@]}"; do
  source_file="${root}/model/${model}.m"
  log="${out}/${model}.log"

  if [[ ! -f "${source_file}" ]]; then
    echo "run_murphi: ${source_file} missing" >&2
    exit 1
  fi

  # Generate and compile
  rumur --quiet --threads "${threads}" --pack-state off \
    --output "${out}/${model}.c" "${source_file}"
  cc -std=c11 -O2 -mcx16 -o "${out}/${model}" "${out}/${model}.c" -lpthread

  # Check
  # The summary is read as well as the exit code, so that a verifier
  # that stops without a verdict is never taken as a pass.
  set +e
  timeout "${limit_seconds}" "${out}/${model}" > "${log}" 2>&1
  code=$?
  set -e

  if [[ ${code} -eq 124 ]]; then
    echo "FAIL ${model}: over ${limit_seconds} s" >&2
    status=1
    continue
  fi
  if [[ ${code} -ne 0 ]]; then
    echo "FAIL ${model}: verifier exit ${code}, see ${log}" >&2
    grep -m 3 -E "failed|deadlock|error" "${log}" >&2 || true
    status=1
    continue
  fi
  if ! grep -q "No error found\." "${log}"; then
    echo "FAIL ${model}: no clean summary, see ${log}" >&2
    grep -m 3 -E "not hit|error" "${log}" >&2 || true
    status=1
    continue
  fi
  explored="$(grep -A3 "State Space Explored:" "${log}" | grep -m 1 -E "[0-9]+ states" | sed 's/^[[:space:]]*//' || true)"
  if [[ -z "${explored}" ]]; then
    echo "FAIL ${model}: state count missing, see ${log}" >&2
    status=1
    continue
  fi
  echo "PASS ${model}: ${explored}"
done

exit ${status}
