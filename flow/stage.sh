#!/usr/bin/env bash
# Run a flow stage when the content of its inputs has changed
set -o pipefail

name=$1
stamp=$2
output=$3
shift 3

inputs=()
settings=()
mode=""
while [ $# -gt 0 ]; do
  case "$1" in
    --in) mode=in ;;
    --var) mode=var ;;
    --) shift; break ;;
    *)
      if [ "$mode" = in ]; then
        inputs+=("$1")
      elif [ "$mode" = var ]; then
        settings+=("$1")
      else
        echo "stage.sh: unexpected word $1" >&2
        exit 2
      fi
      ;;
  esac
  shift
done

# Add the settings that the input scripts read from the environment
for file in "${inputs[@]}"; do
  case "$file" in
    *.tcl)
      for variable in $(grep -o '::env(\w*)' "$file" | sed 's/::env(\(.*\))/\1/' | sort -u); do
        settings+=("$variable=${!variable}")
      done
      ;;
  esac
done

# Hash input contents, settings and the command
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "== $name: missing input $file" >&2
    exit 1
  fi
done
hash=$(
  {
    for file in "${inputs[@]}"; do
      printf '%s ' "$file"
      sha256sum < "$file"
    done
    printf '%s\n' "${settings[@]}"
    printf '%s\n' "$*"
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "== $name: up to date"
  exit 0
fi

# Run the stage and log it
mkdir -p "$(dirname "$stamp")/logs"
log="$(dirname "$stamp")/logs/$name.log"
rm -f "$stamp" "$output"
echo "== $name: running (log $log)"
start=$(date +%s)
"$@" 2>&1 | tee "$log" > /dev/null
status=$?
elapsed=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
  echo "== $name: FAILED after ${elapsed} s, last lines of $log:" >&2
  tail -n 25 "$log" >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "== $name: FAILED, $output was not written" >&2
  exit 1
fi
echo "$hash" > "$stamp"
echo "== $name: done in ${elapsed} s"
