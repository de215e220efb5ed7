#!/usr/bin/env bash
# Records of the files that a stage wrote
set -euo pipefail

hash_of() {
  sha256sum < "$1" | cut -d' ' -f1
}

# Record the files under the hash of the stamp, keeping the entries that
# other runs of the same stamp made (one corner of the views each). The stamp
# is locked meanwhile, because those runs can go side by side.
write_record() {
  local stamp=$1
  shift
  local record=$stamp.record
  [ -f "$stamp" ] || { echo "stage_record: no stamp $stamp" >&2; exit 1; }
  local file
  for file in "$@"; do
    [ -f "$file" ] || { echo "stage_record: $stamp: no output $file" >&2; exit 1; }
  done
  exec 9< "$stamp"
  flock 9
  local key
  key="stamp $(hash_of "$stamp")"
  {
    echo "$key"
    {
      if [ -f "$record" ] && [ "$(head -n 1 "$record")" = "$key" ]; then
        tail -n +2 "$record"
      fi
      sha256sum "$@"
    } | awk '{ sum[$2] = $1 } END { for (file in sum) print sum[file] "  " file }' | sort -k 2
  } > "$record.new"
  mv "$record.new" "$record"
}

# Print current, source, or stale with the reason
file_state() {
  local file=$1 stamp=$2
  local record=$stamp.record
  if [ "$stamp" = - ]; then
    echo source
    return
  fi
  if [ ! -f "$stamp" ]; then
    echo "stale: no stamp $stamp"
    return
  fi
  if [ ! -f "$file" ]; then
    echo "stale: no file $file"
    return
  fi

  # Inputs changed since the stamp was written
  local changed
  changed=$(tail -n +2 "$stamp" | sha256sum -c 2> /dev/null | grep -v ': OK$' | cut -d: -f1 | tr '\n' ' ' || true)
  if [ -n "$changed" ]; then
    echo "stale: changed since $stamp: ${changed% }"
    return
  fi

  # Written for this stamp, and unchanged since
  if [ ! -f "$record" ]; then
    echo "stale: no record $record"
    return
  fi
  if [ "$(head -n 1 "$record")" != "stamp $(hash_of "$stamp")" ]; then
    echo "stale: $record is of an earlier $stamp"
    return
  fi
  local recorded
  recorded=$(tail -n +2 "$record" | awk -v file="$file" '$2 == file { print $1 }')
  if [ -z "$recorded" ]; then
    echo "stale: not written for the present $stamp"
  elif [ "$recorded" != "$(hash_of "$file")" ]; then
    echo "stale: differs from $record"
  else
    echo current
  fi
}

case "${1:-}" in
  write)
    [ $# -ge 3 ] || { echo "usage: $0 write STAMP FILE..." >&2; exit 2; }
    shift
    write_record "$@"
    ;;
  state)
    [ $# -eq 3 ] || { echo "usage: $0 state FILE STAMP" >&2; exit 2; }
    file_state "$2" "$3"
    ;;
  *)
    echo "usage: $0 write STAMP FILE... | state FILE STAMP" >&2
    exit 2
    ;;
esac
