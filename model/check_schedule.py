import sys

from . import schedule
from .code import LAYOUT


def main():
    errors = schedule.run_checks(LAYOUT)
    if errors:
        print(f"SCHEDULE CHECKS FAILED ({len(errors)})")
        sys.exit(1)
    print("SCHEDULE CHECKS PASSED")


if __name__ == "__main__":
    main()
