import os

import pytest

from pdctl import config

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'tests', 'cases')


def settings_file(tmp_path, text):
    path = tmp_path / 'settings.txt'
    path.write_text(text)
    return str(path)


def test_case_files_parse():
    board = config.parse_board(os.path.join(CASES, 'pdctl_board.txt'))
    assert [phy for phy, _ in board] == [0, 1, 2, 3, 4, 5]
    settings = config.parse_settings(os.path.join(CASES, 'pdctl_settings.txt'))
    assert settings['window'] == 938 and settings['tick'] == 7663


@pytest.mark.parametrize('text, cycles', [('10us', 938), ('1ms', 93750), ('938', 938)])
def test_window_limits_in_time(tmp_path, text, cycles):
    # The bring-up notes give W as 10 us to 1 ms, so both ends must be accepted as times.
    settings = config.parse_settings(settings_file(tmp_path, 'window %s\n' % text))
    assert settings['window'] == cycles


@pytest.mark.parametrize('text', ['window 9us', 'window 93769', 'tick 7662', 'tick 30501', 'select maybe',
                                  'preference 8', 'colour blue'])
def test_bad_settings_are_refused(tmp_path, text):
    with pytest.raises(config.ConfigError):
        config.parse_settings(settings_file(tmp_path, text + '\n'))
