# sourced by tile_flow.sh and top_flow.sh, which set build, keys, flow_name
# and key_root and define run_make

# cores in a pinned list (4-7, 0,2,4), one thread each
count_cpus() {
  local count=0 part
  local IFS=,
  for part in $1; do
    if [[ $part == *-* ]]; then
      count=$((count + ${part#*-} - ${part%-*} + 1))
    else
      count=$((count + 1))
    fi
  done
  echo "$count"
}

# flow's own script of a stage
flow_script() {
  echo "$FLOW_HOME/scripts/$1.tcl"
}

# make's value of each named setting, a line "NAME: value" each
stage_settings() {
  run_make --no-print-directory -s "${@/#/print-}"
}

# hash of each file that the settings' values name. Words are split by read,
# so that patterns in the values are never expanded.
named_file_hashes() {
  local line word words
  while read -r line; do
    read -ra words <<< "$line"
    for word in "${words[@]}"; do
      if [[ -f $word ]]; then
        sha256sum "$word"
      fi
    done
  done <<< "$1"
}

# what a stage's key hashes: settings, then "--", then the files that it
# reads. It fails when a file is missing.
stage_inputs() {
  local settings=()
  while [[ $1 != -- ]]; do
    settings+=("$1")
    shift
  done
  shift
  local values
  values=$(stage_settings "${settings[@]}") || return
  echo "$values"
  named_file_hashes "$values"
  sha256sum "$@" || return
  openroad -version
}

# paths under key_root written relative to it
relative_paths() {
  if [[ -z ${key_root:-} ]]; then
    cat
    return
  fi
  awk -v root="$key_root/" '{
    while ((at = index($0, root)) > 0) {
      $0 = substr($0, 1, at - 1) "./" substr($0, at + length(root))
    }
    print
  }'
}

# the key of a stage, its inputs' listing left in key_listing for run_keyed
key_listing=$(mktemp)
trap 'rm -f "$key_listing"' EXIT

stage_key() {
  stage_inputs "$@" | relative_paths | tee "$key_listing" | sha256sum | cut -d' ' -f1
}

# settings and files whose lines differ between two listings
changed_inputs() {
  awk '
    {
      name = "other " $0
      if (length($1) == 64 && $1 ~ /^[0-9a-f]+$/) {
        name = "file " substr($0, 67)
      } else if ($0 ~ /^[A-Z][A-Z_0-9]*: /) {
        name = "setting " substr($0, 1, index($0, ":") - 1)
      }
    }
    FILENAME == ARGV[1] { before[name] = $0; next }
    { after[name] = $0 }
    END {
      for (name in after) {
        if (!(name in before)) {
          print name " (new)"
        } else if (before[name] != after[name]) {
          print name
        }
      }
      for (name in before) {
        if (!(name in after)) {
          print name " (gone)"
        }
      }
    }' "$1" "$2" | sort
}

# why a stage runs (action): no key kept, or the inputs that changed since
# the listing kept with its key
report_change() {
  local name=$1 action=$2
  local kept=$keys/$name
  if [[ ! -f $kept ]]; then
    echo "$flow_name: $name $action, no key kept from an earlier run"
  elif [[ ! -f $kept.inputs ]]; then
    echo "$flow_name: $name $action, its inputs changed (no listing kept to compare)"
  else
    echo "$flow_name: $name $action, its inputs changed:"
    changed_inputs "$kept.inputs" "$key_listing" | sed "s/^/$flow_name:   /"
  fi
}

# runs a stage's commands unless its key equals the one kept at its last
# success. The kept key is removed first, so that a failed run leaves none.
run_keyed() {
  local name=$1 key=$2
  shift 2
  local kept=$keys/$name
  if [[ -f $kept && $(<"$kept") == "$key" ]]; then
    echo "$flow_name: $name inputs unchanged since its last run, kept"
    return
  fi
  report_change "$name" runs
  mkdir -p "$keys"
  rm -f "$kept"
  cat "$key_listing" > "$kept.inputs"
  local start=$SECONDS
  "$@"
  echo "$name $((SECONDS - start)) s, finished $(date -u +%FT%TZ)" >> "$build/stage_times.txt"
  echo "$key" > "$kept"
}

# keys for present results that were made from the tree's current inputs,
# which the flow can't tell from the files (a build copied from a run of
# the same sources, or a stage whose next step failed). Nothing is run.
adopt_keys() {
  local stage key
  mkdir -p "$keys"
  for stage in "$@"; do
    key=$("${stage}_key")
    echo "$key" > "$keys/$stage"
    cat "$key_listing" > "$keys/$stage.inputs"
    echo "$flow_name: key of $stage recorded for the present results"
  done
}

# each stage's key from the present results against the kept one, nothing
# run or written. A stage after one that would run is judged on the results
# that are there now.
show_keys() {
  local stage key
  for stage in "$@"; do
    if ! key=$("${stage}_key"); then
      echo "$flow_name: $stage has an input missing, no key"
    elif [[ -f $keys/$stage && $(<"$keys/$stage") == "$key" ]]; then
      echo "$flow_name: $stage $key kept"
    else
      echo "$flow_name: $stage $key"
      report_change "$stage" "would run"
    fi
  done
}
