def pytest_configure(config):
    config.addinivalue_line("markers", "openroad: runs the real openroad and fails where it is missing")
