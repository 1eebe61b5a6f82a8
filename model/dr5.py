"""Chirp on the first round of a dump, model only"""

import sys

from .cases import make
from .core import ModelError


def main():
    failures = 0
    for channels in (12, 14, 16):
        print(f"chirp case at {channels} channels", flush=True)
        # The case checks the dump 0 records itself, before its restart part overwrites them.
        try:
            make("chirp", channels, 4, lambda text: None)
        except ModelError as error:
            failures += 1
            print(f"  FAIL  {error}")
            continue
        print(f"  ok    dump 0 records keep generation 0 and are not mixed on all "
              f"{channels} channels; channels 0 and 1 take the staged set in slot 0")
    print(f"{3 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
