#!/bin/sh
# Regenerate the bench case files from the reference model
set -e
cd "$(dirname "$0")/../.."
python3 model/rcal_model.py check
python3 model/rcal_model.py generate --out tests/cases
