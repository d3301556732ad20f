# ----------------------------------------------------------------------
# conftest.py
# Marker of the level comparison tests
# ----------------------------------------------------------------------


def pytest_configure(config):
    config.addinivalue_line("markers", "compare: base and derivative RTL compared port by port")
