def pytest_configure(config):
    config.addinivalue_line("markers", "long: a long run that stays in the default set")
