#!/usr/bin/env bash
# Input stamp of a flow result: stage_stamp.sh RESULT [--after RESULT]... [--var NAME=VALUE]... -- FILE... | --done RESULT
set -uo pipefail

update() {
  local result=$1
  shift
  local stamp=$result.inputs done=$result.done mode=${STAMP_MODE:-update}
  local lines=() files=() sums=() name

  while [ $# -gt 0 ]; do
    case $1 in
      --after)
        # The upstream stamp stands for every input above this stage. Its path
        # is kept relative to the build folder, which may move.
        [ -f "$2.inputs" ] || { echo "stage_stamp.sh: $2 has no stamp" >&2; return 1; }
        lines+=("after ${2#"${STAMP_ROOT:-}"/} $(sha256sum < "$2.inputs" | cut -d ' ' -f 1)")
        shift 2 ;;
      --var) lines+=("var $2"); shift 2 ;;
      --) shift; files=("$@"); break ;;
      *) echo "stage_stamp.sh: unknown option $1" >&2; return 1 ;;
    esac
  done

  local present=()
  for name in "${files[@]}"; do
    [ -f "$name" ] && present+=("$name")
  done
  if [ ${#present[@]} -gt 0 ]; then
    mapfile -t sums < <(sha256sum -- "${present[@]}" | cut -d ' ' -f 1)
    [ ${#sums[@]} -eq ${#present[@]} ] || return 1
  fi
  local index=0
  for name in "${files[@]}"; do
    if [ -f "$name" ]; then
      lines+=("file $name ${sums[index]}")
      index=$((index + 1))
    else
      lines+=("file $name missing")
    fi
  done
  local new
  new=$(printf '%s\n' "${lines[@]}")

  mkdir -p "$(dirname "$stamp")" || return 1

  # Declared made from today's inputs, for a build folder that predates the stamps
  if [ "$mode" = adopt ] && [ -e "$result" ]; then
    printf '%s\n' "$new" > "$stamp" && cp "$stamp" "$done" && touch -r "$result" "$stamp" "$done" || return 1
    echo "adopted $result" >&2
    return 0
  fi

  # Up to date: the stamp gets the result's date, so that make sees nothing newer.
  if [ -e "$result" ] && [ -f "$done" ] && [ "$(cat "$done")" = "$new" ]; then
    if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ] || [ "$stamp" -nt "$result" ]; then
      printf '%s\n' "$new" > "$stamp.$$" && touch -r "$result" "$stamp.$$" && mv "$stamp.$$" "$stamp" || return 1
    fi
    return 0
  fi

  # Out of date: say why, and leave the stamp newer than the result.
  if [ ! -e "$result" ]; then
    echo "$result: not built" >&2
  elif [ ! -f "$done" ]; then
    echo "$result: no finished run on record" >&2
  else
    # One line for each input that differs, named without its sum
    printf '%s\n' "$new" | awk -v result="$result" '
      function key(line) { sub(/ [0-9a-f]{64}$/, "", line); sub(/=.*/, "", line); return line }
      NR == FNR { old[$0] = 1; oldkey[key($0)] = 1; next }
      { seen[key($0)] = 1 }
      !($0 in old) { print result ": changed " key($0) }
      END { for (name in oldkey) if (!(name in seen)) print result ": dropped " name }
    ' "$done" - >&2
  fi
  if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ] || [ ! "$stamp" -nt "$result" ]; then
    printf '%s\n' "$new" > "$stamp.$$" && mv "$stamp.$$" "$stamp" || return 1
  fi
  return 0
}

# The last run that finished
if [ "${1:-}" = --done ]; then
  [ -e "$2" ] || { echo "$2 was not written"; exit 1; }
  cp "$2.inputs" "$2.done"
  exit
fi
# Make expands the stamp inside a recipe, so whatever is printed here runs as
# a command. On an error that command is false, and the build stops.
update "$@" || echo false
