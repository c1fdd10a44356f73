from model import gen_cases


def test_committed_cases_are_current():
    for case in gen_cases.CASE_LIST:
        config, beats = case()
        files, _ = gen_cases.case_files(config, beats)
        for name, text in files.items():
            assert (gen_cases.CASES / case.__name__ / name).read_text() == text, f"{case.__name__}/{name}"
