#!/bin/bash
# Simulator run of a bench: file list, top module, log
poppy sim -f "$1" --top "$2" -nospecify --threads 4 > "$3" 2>&1
