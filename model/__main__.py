import sys

from model.ulfh_model import main

sys.exit(main())
