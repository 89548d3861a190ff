#!/bin/sh
set -eu

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# Inputs are checked here, because an exit inside the hashing pipeline below would not stop the script.
for input in "$@"; do
  case $input in
    --text) skip=1 ;;
    *)
      if [ "${skip:-0}" = 1 ]; then
        skip=0
      elif [ ! -f "$input" ]; then
        echo "stamp.sh: missing input $input" >&2
        exit 1
      fi
      ;;
  esac
done

digest=$(
  while [ $# -gt 0 ]; do
    case $1 in
      --text)
        printf 'text %s\n' "$2"
        shift 2
        ;;
      *)
        if [ ! -f "$1" ]; then
          echo "stamp.sh: missing input $1" >&2
          exit 1
        fi
        printf 'file %s %s\n' "$1" "$(sha256sum < "$1" | cut -d' ' -f1)"
        shift
        ;;
    esac
  done | sha256sum | cut -d' ' -f1
)

# The stamp keeps its date while the hash is unchanged, so make sees new content, never a new date alone.
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
