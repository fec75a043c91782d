#!/usr/bin/env bash
exec python3 "$(dirname "$0")/reset_x.py" "$@"
