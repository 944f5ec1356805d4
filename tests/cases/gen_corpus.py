#!/usr/bin/env python3
import argparse
import base64
import bisect
import gzip
import hashlib
import json
import multiprocessing
import os
import random
import re
import struct
import sys
import zlib
from concurrent.futures import ProcessPoolExecutor

LANGUAGE_SEED = 7

PARTS = {
    "train": {"site_seed": 1000, "sites": 28, "response_seed": 100000, "small": 1000, "medium": 420, "large": 10},
    "eval": {"site_seed": 2000, "sites": 14, "response_seed": 200000, "small": 700, "medium": 300, "large": 8},
}
INCOMPRESSIBLE_SEED = 300000
ADVERSARIAL_SEED = 400000

SMALL_RANGE = (120, 4095)
MEDIUM_RANGE = (4096, 65535)
LARGE_RANGE = (100000, 450000)

KIND_WEIGHTS = {
    "small": [("html", 0.30), ("json", 0.34), ("js", 0.20), ("css", 0.16)],
    "medium": [("html", 0.40), ("json", 0.18), ("js", 0.27), ("css", 0.15)],
    "large": [("html", 0.35), ("json", 0.15), ("js", 0.35), ("css", 0.15)],
}
EXTENSIONS = {"html": "html", "json": "json", "js": "js", "css": "css"}


def pick_weighted(rng, pairs):
    total = sum(w for _, w in pairs)
    x = rng.random() * total
    for value, weight in pairs:
        x -= weight
        if x < 0:
            return value
    return pairs[-1][0]


def log_uniform(rng, low, high):
    # steps of 2% built with multiplications only, so no libm result can move a size between machines
    steps = [float(low)]
    while steps[-1] * 1.02 < high:
        steps.append(steps[-1] * 1.02)
    base = steps[int(rng.random() * len(steps))]
    top = min(base * 1.02, float(high))
    return int(base + rng.random() * (top - base))


def chance(rng, p):
    return rng.random() < p


def pick(rng, seq):
    return seq[int(rng.random() * len(seq))]


def pick_some(rng, seq, count):
    pool = list(seq)
    out = []
    for _ in range(min(count, len(pool))):
        out.append(pool.pop(int(rng.random() * len(pool))))
    return out


def between(rng, low, high):
    return low + int(rng.random() * (high - low + 1))


class Zipf:
    def __init__(self, items, offset):
        self.items = items
        self.cumulative = []
        total = 0.0
        for rank in range(len(items)):
            total += 1.0 / (rank + offset)
            self.cumulative.append(total)
        self.total = total

    def draw(self, rng):
        i = bisect.bisect_left(self.cumulative, rng.random() * self.total)
        return self.items[min(i, len(self.items) - 1)]


# generated vocabulary

ONSETS = ["", "", "", "b", "c", "d", "f", "g", "h", "k", "l", "m", "n", "p", "r", "s", "t", "v", "w", "y",
          "z", "bl", "br", "ch", "cl", "cr", "dr", "fl", "fr", "gl", "gr", "pl", "pr", "qu", "sc", "sh",
          "sk", "sl", "sm", "sp", "st", "str", "sw", "th", "tr", "wh"]
NUCLEI = ["a", "a", "e", "e", "e", "i", "i", "o", "o", "u", "ai", "au", "ea", "ee", "ei", "ie", "io", "oa",
          "oo", "ou", "y"]
CODAS = ["", "", "", "", "", "b", "ck", "d", "ft", "g", "k", "l", "ld", "lt", "m", "mp", "n", "n", "nd",
         "ng", "nk", "nt", "p", "r", "r", "rd", "rk", "rm", "rn", "rt", "s", "s", "sh", "sk", "st", "t", "t",
         "th", "x"]
WORD_SUFFIXES = ["s", "s", "es", "ed", "ed", "ing", "ing", "er", "ers", "ly", "tion", "ment", "ness", "able",
                 "al", "ive", "ful", "ity"]
ACCENTED = ["\u00e9", "\u00e8", "\u00fc", "\u00f6", "\u00e4", "\u00f1", "\u00e7", "\u00e5"]


def pseudo_word(rng, syllables):
    parts = []
    for i in range(syllables):
        parts.append(pick(rng, ONSETS) if i == 0 or chance(rng, 0.8) else "")
        parts.append(pick(rng, NUCLEI))
        if i == syllables - 1 or chance(rng, 0.35):
            parts.append(pick(rng, CODAS))
    word = "".join(parts)
    if len(word) < 2:
        word += pick(rng, CODAS[5:])
    return word


class Language:
    def __init__(self, seed):
        rng = random.Random(seed)
        seen = {}
        stems = []
        while len(stems) < 4200:
            syllables = pick_weighted(rng, [(1, 0.30), (2, 0.42), (3, 0.22), (4, 0.06)])
            word = pseudo_word(rng, syllables)
            if word not in seen and len(word) <= 14:
                seen[word] = True
                stems.append(word)

        scored = []
        for i, word in enumerate(sorted(stems, key=lambda w: (len(w) + 4.0 * rng.random(), w))):
            scored.append((float(i), word))
            if i > 40 and chance(rng, 0.45):
                inflected = word + pick(rng, WORD_SUFFIXES)
                if inflected not in seen:
                    seen[inflected] = True
                    scored.append((i * (1.3 + 3.0 * rng.random()) + 8.0, inflected))
        scored.sort()
        self.words = [w for _, w in scored]
        self.zipf = Zipf(self.words, 2.7)

        names = []
        while len(names) < 600:
            name = pseudo_word(rng, pick_weighted(rng, [(1, 0.3), (2, 0.55), (3, 0.15)]))
            if chance(rng, 0.05):
                k = between(rng, 1, len(name) - 1)
                name = name[:k] + pick(rng, ACCENTED) + name[k + 1:]
            names.append(name.capitalize())
        self.names = Zipf(names, 8.0)

    def word(self, rng):
        return self.zipf.draw(rng)


# shared web vocabulary

CLASS_STEMS = ["container", "wrapper", "row", "col", "header", "footer", "nav", "navbar", "menu", "item",
               "link", "btn", "button", "card", "title", "subtitle", "body", "content", "main", "sidebar",
               "section", "hero", "banner", "logo", "icon", "image", "thumb", "list", "grid", "form", "input",
               "field", "label", "group", "control", "select", "search", "modal", "dialog", "overlay",
               "close", "toggle", "dropdown", "tabs", "panel", "badge", "tag", "price", "meta", "author",
               "date", "avatar", "comment", "post", "article", "entry", "summary", "excerpt", "pagination",
               "breadcrumb", "alert", "notice", "error", "success", "warning", "active", "disabled",
               "hidden", "open", "selected", "primary", "secondary", "inner", "outer", "top", "bottom",
               "small", "large", "text", "heading", "caption", "table", "cell", "social", "share", "widget",
               "slider", "carousel", "slide", "product", "cart", "checkout", "total", "quantity", "media",
               "details", "layout", "page", "block", "box", "feature", "footer-links", "copyright"]
CLASS_MODIFIERS = ["active", "disabled", "primary", "secondary", "large", "small", "dark", "light",
                   "featured", "open", "selected", "hidden", "left", "right", "center", "inline", "compact"]
CLASS_ELEMENTS = ["title", "body", "item", "link", "icon", "image", "text", "header", "footer", "list",
                  "label", "inner", "meta", "price", "button", "content", "wrapper"]
UTILITY_CLASSES = ["flex", "block", "inline-block", "hidden", "grid", "items-center", "justify-between",
                   "justify-center", "mx-auto", "px-4", "py-2", "px-2", "py-4", "mt-4", "mb-2", "mb-4",
                   "mt-2", "p-4", "text-sm", "text-lg", "text-xl", "font-bold", "font-medium",
                   "text-gray-700", "text-gray-500", "bg-white", "bg-gray-100", "rounded", "rounded-lg",
                   "shadow", "shadow-md", "w-full", "h-full", "gap-4", "gap-2", "space-y-2", "border",
                   "border-gray-200", "hover:underline", "md:flex", "md:w-1/2", "lg:w-1/3", "container",
                   "relative", "absolute", "overflow-hidden", "truncate", "leading-tight", "tracking-wide",
                   "uppercase", "sr-only", "text-center", "flex-col", "flex-wrap", "col-span-2"]

CSS_LENGTHS = ["0", "1px", "2px", "4px", "5px", "6px", "8px", "10px", "12px", "14px", "15px", "16px",
               "20px", "24px", "30px", "32px", "40px", "48px", "60px", "0.25rem", "0.5rem", "0.75rem",
               "1rem", "1.5rem", "2rem", "3rem", ".5em", "1em", "2em", "auto"]
CSS_FONT_SIZES = ["12px", "13px", "14px", "16px", "18px", "20px", "24px", "28px", "32px", ".875rem",
                  "1rem", "1.125rem", "1.25rem", "1.5rem", "2rem", "small", "inherit", "85%"]
CSS_TIMINGS = ["ease", "ease-in-out", "linear", "ease-out", "cubic-bezier(.4,0,.2,1)"]
CSS_KEYWORDS = {
    "display": ["block", "flex", "inline-block", "none", "grid", "inline-flex", "inline", "table-cell"],
    "position": ["relative", "absolute", "fixed", "sticky", "static"],
    "text-align": ["left", "center", "right", "justify"],
    "text-decoration": ["none", "underline", "line-through"],
    "text-transform": ["uppercase", "none", "capitalize", "lowercase"],
    "font-weight": ["400", "500", "600", "700", "bold", "normal", "300"],
    "font-style": ["italic", "normal"],
    "line-height": ["1", "1.2", "1.25", "1.4", "1.5", "1.6", "24px", "normal", "inherit"],
    "overflow": ["hidden", "auto", "visible", "scroll"],
    "overflow-x": ["auto", "hidden"],
    "cursor": ["pointer", "default", "not-allowed", "text"],
    "flex-direction": ["row", "column", "row-reverse"],
    "justify-content": ["space-between", "center", "flex-start", "flex-end", "space-around"],
    "align-items": ["center", "flex-start", "flex-end", "stretch", "baseline"],
    "flex-wrap": ["wrap", "nowrap"],
    "flex": ["1", "0 0 auto", "1 1 0%", "1 1 auto", "none"],
    "white-space": ["nowrap", "normal", "pre-wrap", "pre"],
    "vertical-align": ["middle", "top", "baseline", "bottom"],
    "list-style": ["none", "disc"],
    "outline": ["none", "0"],
    "visibility": ["hidden", "visible"],
    "box-sizing": ["border-box", "content-box"],
    "user-select": ["none", "text"],
    "appearance": ["none"],
    "opacity": ["0", "1", ".5", ".75", "0.8"],
    "z-index": ["1", "2", "10", "99", "100", "999", "1000", "9999", "-1"],
    "content": ['""', "''", '"\\2014"', "none"],
    "word-wrap": ["break-word"],
    "pointer-events": ["none", "auto"],
    "object-fit": ["cover", "contain"],
    "background-size": ["cover", "contain", "100% auto"],
    "background-repeat": ["no-repeat", "repeat-x"],
    "background-position": ["center", "center center", "0 0", "50% 50%"],
    "grid-template-columns": ["repeat(3, 1fr)", "1fr 1fr", "repeat(auto-fill, minmax(240px, 1fr))",
                              "repeat(4, minmax(0, 1fr))", "2fr 1fr"],
}
CSS_LENGTH_PROPS = ["margin", "padding", "margin-top", "margin-bottom", "margin-left", "margin-right",
                    "padding-top", "padding-bottom", "padding-left", "padding-right", "width", "height",
                    "max-width", "min-width", "min-height", "max-height", "top", "left", "right", "bottom",
                    "border-radius", "gap", "letter-spacing", "text-indent"]
CSS_COLOR_PROPS = ["color", "background-color", "border-color", "fill", "stroke", "border-bottom-color"]
CSS_VENDOR_PROPS = ["transition", "transform", "box-shadow", "box-sizing", "user-select", "appearance",
                    "animation", "flex", "border-radius", "filter"]
CSS_FONTS = ['"Helvetica Neue", Helvetica, Arial, sans-serif', "Georgia, serif",
             '-apple-system, BlinkMacSystemFont, "Segoe UI", Roboto, sans-serif', "monospace",
             '"Courier New", Courier, monospace', "inherit", "system-ui, sans-serif"]
CSS_NAMED_COLORS = ["#fff", "#000", "#333", "#666", "#999", "#ccc", "#eee", "#f5f5f5", "transparent",
                    "inherit", "currentColor", "white", "black", "rgba(0, 0, 0, 0.5)", "rgba(0,0,0,.1)"]
CSS_PSEUDO = [":hover", ":focus", ":active", ":first-child", ":last-child", ":not(:last-child)", "::before",
              "::after", ":nth-child(2n)", ":disabled", ":focus-visible", ":visited"]
CSS_MEDIA = ["(max-width: 767px)", "(min-width: 768px)", "(max-width: 1023px)", "(min-width: 1024px)",
             "screen and (max-width: 600px)", "screen and (min-width: 768px) and (max-width: 991px)",
             "(min-width: 1200px)", "print", "(prefers-color-scheme: dark)", "(prefers-reduced-motion: reduce)",
             "only screen and (-webkit-min-device-pixel-ratio: 2)"]

HTML_TEXT_TAGS = ["strong", "em", "a", "code", "span", "b", "i", "small", "mark", "abbr"]
ENTITIES = ["&amp;", "&nbsp;", "&mdash;", "&ndash;", "&copy;", "&quot;", "&#39;", "&hellip;", "&rsaquo;",
            "&raquo;", "&laquo;", "&#8217;", "&#8220;", "&#8221;", "&lt;", "&gt;", "&times;", "&middot;",
            "&reg;", "&trade;", "&euro;"]
INPUT_TYPES = ["text", "text", "email", "password", "checkbox", "radio", "hidden", "number", "tel",
               "search", "url", "date"]

JS_DOM = ["document.getElementById", "document.querySelector", "document.querySelectorAll",
          "document.createElement", "window.addEventListener", "window.location.href", "window.scrollTo",
          "window.innerWidth", "document.body", "document.documentElement", "localStorage.getItem",
          "localStorage.setItem", "sessionStorage.getItem", "console.log", "console.error",
          "console.warn", "JSON.parse", "JSON.stringify", "Object.keys", "Object.assign", "Array.isArray",
          "Math.floor", "Math.max", "Math.min", "Math.round", "Math.random", "parseInt", "parseFloat",
          "setTimeout", "clearTimeout", "setInterval", "requestAnimationFrame", "encodeURIComponent",
          "Promise.all", "Date.now", "navigator.userAgent", "history.pushState"]
JS_METHODS = ["addEventListener", "removeEventListener", "preventDefault", "stopPropagation",
              "classList.add", "classList.remove", "classList.toggle", "classList.contains", "setAttribute",
              "getAttribute", "removeAttribute", "appendChild", "removeChild", "insertBefore",
              "querySelector", "querySelectorAll", "forEach", "map", "filter", "reduce", "indexOf", "push",
              "slice", "splice", "join", "split", "replace", "trim", "toLowerCase", "toUpperCase", "then",
              "catch", "finally", "json", "text", "includes", "find", "findIndex", "concat", "toString",
              "hasOwnProperty", "call", "apply", "bind", "focus", "blur", "dispatchEvent", "closest",
              "getBoundingClientRect", "scrollIntoView", "insertAdjacentHTML"]
JS_PROPS = ["innerHTML", "textContent", "value", "length", "style.display", "dataset.id", "checked",
            "disabled", "href", "src", "offsetHeight", "scrollTop", "target", "currentTarget", "key",
            "status", "response", "parentNode", "children", "firstChild", "nextSibling", "className"]
JS_EVENTS = ["click", "submit", "change", "input", "keydown", "keyup", "load", "resize", "scroll",
             "mouseenter", "mouseleave", "focus", "blur", "DOMContentLoaded", "touchstart"]
JS_VERBS = ["get", "set", "init", "load", "render", "update", "handle", "toggle", "fetch", "create",
            "remove", "show", "hide", "open", "close", "build", "parse", "format", "validate", "submit",
            "track", "bind", "setup", "apply", "reset", "sync", "select", "filter", "sort", "refresh"]
JS_NOUNS = ["Menu", "Modal", "Form", "Cart", "Item", "Items", "List", "User", "Data", "Config", "Options",
            "State", "View", "Page", "Tab", "Tabs", "Slider", "Search", "Results", "Filter", "Product",
            "Event", "Events", "Element", "Header", "Nav", "Dropdown", "Tooltip", "Gallery", "Price",
            "Count", "Token", "Session", "Request", "Response", "Error", "Message", "Field", "Input", "Value"]
JS_LOCALS = ["el", "element", "node", "item", "items", "data", "result", "response", "res", "req", "options",
             "opts", "config", "value", "key", "index", "i", "j", "count", "list", "event", "e", "target",
             "btn", "form", "input", "url", "params", "callback", "cb", "err", "error", "self", "that",
             "state", "props", "html", "text", "name", "id", "len", "obj", "arr", "str", "fn", "args"]

JSON_FIELDS = {
    "id": "int", "uuid": "uuid", "name": "name", "title": "title", "slug": "slug", "description": "sentence",
    "summary": "sentence", "body": "paragraph", "content": "paragraph", "url": "url", "href": "url",
    "image": "image", "image_url": "image", "thumbnail": "image", "avatar_url": "image", "email": "email",
    "username": "handle", "first_name": "first", "last_name": "last", "display_name": "name",
    "phone": "phone", "address": "address", "city": "city", "country": "country", "postal_code": "zip",
    "price": "price", "currency": "currency", "amount": "price", "quantity": "small", "total": "price",
    "subtotal": "price", "tax": "price", "discount": "price", "sku": "sku", "category": "word",
    "categories": "words", "tags": "words", "status": "status", "type": "kind", "kind": "kind",
    "created_at": "time", "updated_at": "time", "published_at": "time", "deleted_at": "nulltime",
    "expires_at": "time", "is_active": "bool", "enabled": "bool", "visible": "bool", "featured": "bool",
    "is_verified": "bool", "rating": "rating", "reviews_count": "count", "count": "count",
    "score": "float", "position": "small", "sort_order": "small", "parent_id": "nullint", "user_id": "int",
    "author": "person", "owner": "person", "latitude": "lat", "longitude": "lng", "locale": "locale",
    "timezone": "zone", "version": "version", "metadata": "meta", "attributes": "meta", "width": "dim",
    "height": "dim", "size": "size", "color": "color", "weight": "float", "stock": "count",
    "available": "bool", "role": "role", "permissions": "perms", "language": "locale", "views": "count",
    "likes": "count", "comments_count": "count", "duration": "count", "mime_type": "mime",
    "file_size": "count", "order_id": "int", "product_id": "int", "variant_id": "nullint",
}
JSON_STATUSES = ["active", "pending", "archived", "draft", "published", "inactive", "processing", "shipped",
                 "delivered", "cancelled", "open", "closed"]
JSON_ROLES = ["admin", "editor", "viewer", "owner", "member", "guest"]
JSON_PERMISSIONS = ["read", "write", "delete", "admin", "publish", "comment", "share"]
JSON_MIME = ["image/jpeg", "image/png", "image/webp", "application/pdf", "text/plain", "video/mp4"]
JSON_CURRENCIES = ["USD", "EUR", "GBP", "JPY", "CAD", "AUD", "CHF", "SEK"]
JSON_LOCALES = ["en-US", "en-GB", "de-DE", "fr-FR", "es-ES", "it-IT", "nl-NL", "ja-JP", "pt-BR"]
JSON_ZONES = ["UTC", "Europe/Berlin", "America/New_York", "America/Los_Angeles", "Asia/Tokyo",
              "Europe/London", "Australia/Sydney"]
TLDS = [".com", ".com", ".com", ".net", ".org", ".io", ".co", ".shop", ".de", ".co.uk", ".app"]
ASSET_DIRS = ["/static/", "/assets/", "/dist/", "/build/", "/_next/static/", "/public/", "/wp-content/themes/"]


def camel(words):
    return words[0] + "".join(w[:1].upper() + w[1:] for w in words[1:])


class Site:
    def __init__(self, lang, seed):
        rng = random.Random(seed)
        self.lang = lang
        self.brand = pseudo_word(rng, between(rng, 2, 3)).capitalize()
        self.domain = self.brand.lower() + pick(rng, TLDS)
        self.indent = pick(rng, ["  ", "  ", "    ", "\t", " "])
        self.minified_html = chance(rng, 0.2)
        self.quote = '"' if chance(rng, 0.9) else "'"
        self.void_end = pick(rng, [">", ">", ">", " />", "/>"])
        self.naming = pick(rng, ["kebab", "kebab", "bem", "camel", "utility", "snake"])
        self.class_prefix = pick(rng, ["", "", "", "", self.brand[:2].lower() + "-", "c-", "js-", "o-"])
        self.upper_doctype = chance(rng, 0.8)
        self.lang_code = pick(rng, ["en", "en", "en", "en-US", "de", "fr", "es", "nl"])
        self.charset = pick(rng, ["utf-8", "UTF-8", "UTF-8"])
        self.asset_dir = pick(rng, ASSET_DIRS)
        if self.asset_dir == "/wp-content/themes/":
            self.asset_dir += self.brand.lower() + "/"

        self.topic = [lang.word(rng) for _ in range(20)]
        for _ in range(110):
            self.topic.append(lang.words[between(rng, 120, len(lang.words) - 1)])
        self.topic_zipf = Zipf(self.topic, 4.0)
        self.topic_share = 0.12 + 0.18 * rng.random()

        stems = pick_some(rng, CLASS_STEMS, between(rng, 25, 45)) + pick_some(rng, self.topic, 6)
        self.classes = []
        for _ in range(between(rng, 50, 110)):
            self.classes.append(self.class_prefix + self.make_class(rng, stems))
        self.class_zipf = Zipf(self.classes, 5.0)
        self.ids = [self.make_class(rng, stems) for _ in range(20)]

        self.sections = [pseudo_word(rng, between(rng, 1, 3)) for _ in range(8)] + pick_some(rng, self.topic, 8)
        self.nav = [self.label(rng, between(rng, 1, 2)) for _ in range(between(rng, 4, 9))]

        self.js_style = pick(rng, ["es5", "es6", "es6", "jquery"])
        self.js_minified = 0.1 + 0.6 * rng.random()
        self.js_quote = "'" if chance(rng, 0.6) else '"'
        self.js_indent = pick(rng, ["  ", "    ", "\t"])
        self.functions = []
        for _ in range(between(rng, 30, 70)):
            noun = pick(rng, JS_NOUNS) if chance(rng, 0.7) else pick(rng, self.topic).capitalize()
            self.functions.append(pick(rng, JS_VERBS) + noun)
        self.js_modules = [pseudo_word(rng, between(rng, 1, 3)) for _ in range(12)] + pick_some(rng, CLASS_STEMS, 10)

        self.css_minified = 0.1 + 0.6 * rng.random()
        self.css_indent = pick(rng, ["  ", "    ", "\t"])
        self.palette = []
        for _ in range(between(rng, 5, 10)):
            if chance(rng, 0.75):
                self.palette.append("#%06x" % rng.getrandbits(24))
            else:
                self.palette.append("rgba(%d, %d, %d, %s)" % (between(rng, 0, 255), between(rng, 0, 255),
                                                               between(rng, 0, 255), pick(rng, ["0.1", "0.5", ".8", "1"])))
        self.css_vars = ["--" + pick(rng, ["color", "brand", "spacing", "font", "radius", "shadow"]) + "-" +
                         pick(rng, ["primary", "secondary", "accent", "base", "muted", "sm", "md", "lg"])
                         for _ in range(8)]
        self.font = pseudo_word(rng, 2).capitalize() + pick(rng, [" Sans", " Serif", "", " Pro", " Text"])

        self.json_case = pick(rng, ["snake", "snake", "camel"])
        self.json_indent = pick(rng, [None, None, None, 2, 2, 4, "spaced"])
        self.json_ascii = chance(rng, 0.7)
        self.api_prefix = pick(rng, ["/api/v1/", "/api/v2/", "/api/", "/v1/", "/rest/", "/wp-json/wp/v2/"])
        fields = sorted(JSON_FIELDS)
        self.entities = []
        for _ in range(between(rng, 2, 5)):
            name = pick(rng, self.topic + ["product", "user", "order", "post", "item", "review", "event",
                                           "article", "comment", "file", "account", "category"])
            chosen = ["id"] + pick_some(rng, fields, between(rng, 5, 15))
            for _ in range(between(rng, 0, 3)):
                chosen.append(pick(rng, self.topic) + pick(rng, ["_id", "_count", "_url", "_type", "_name", ""]))
            self.entities.append((name, chosen))

    def make_class(self, rng, stems):
        a, b = pick(rng, stems), pick(rng, stems)
        if self.naming == "utility":
            return pick(rng, UTILITY_CLASSES) if chance(rng, 0.7) else a + "-" + b
        if self.naming == "bem":
            text = a
            if chance(rng, 0.6):
                text += "__" + pick(rng, CLASS_ELEMENTS)
            if chance(rng, 0.3):
                text += "--" + pick(rng, CLASS_MODIFIERS)
            return text
        if self.naming == "camel":
            return a + b[:1].upper() + b[1:] if chance(rng, 0.7) else a
        if self.naming == "snake":
            return a + "_" + b if chance(rng, 0.7) else a
        if chance(rng, 0.3):
            return a
        return a + "-" + (pick(rng, CLASS_ELEMENTS) if chance(rng, 0.5) else b)

    def label(self, rng, count):
        return " ".join(self.text_word(rng) for _ in range(count)).capitalize()

    def text_word(self, rng):
        if rng.random() < self.topic_share:
            return self.topic_zipf.draw(rng)
        return self.lang.word(rng)

    def class_attr(self, rng, count=None):
        if count is None:
            count = pick_weighted(rng, [(1, 0.6), (2, 0.28), (3, 0.12)])
            if self.naming == "utility":
                count += between(rng, 1, 4)
        names = []
        for _ in range(count):
            name = self.class_zipf.draw(rng)
            if name not in names:
                names.append(name)
        return " ".join(names)


# text

class Text:
    def __init__(self, site, rng):
        self.site = site
        self.rng = rng

    def words(self, count):
        return " ".join(self.site.text_word(self.rng) for _ in range(count))

    def sentence(self, low=5, high=18):
        rng = self.rng
        parts = []
        for i in range(between(rng, low, high)):
            word = self.site.text_word(rng)
            if chance(rng, 0.05):
                word = self.site.lang.names.draw(rng)
            elif chance(rng, 0.03):
                word = str(between(rng, 2, 2000))
            parts.append(word)
            if i > 1 and chance(rng, 0.07):
                parts[-1] += ","
        text = " ".join(parts)
        return text[:1].upper() + text[1:] + pick(rng, [".", ".", ".", ".", "!", "?", ":"])

    def title(self):
        count = between(self.rng, 2, 7)
        words = [self.site.text_word(self.rng) for _ in range(count)]
        if chance(self.rng, 0.5):
            return " ".join(w.capitalize() for w in words)
        text = " ".join(words)
        return text[:1].upper() + text[1:]

    def person(self):
        return self.site.lang.names.draw(self.rng) + " " + self.site.lang.names.draw(self.rng)

    def slug(self, count=None):
        count = count or between(self.rng, 2, 5)
        return "-".join(self.site.text_word(self.rng) for _ in range(count))

    def date(self):
        rng = self.rng
        return (between(rng, 2022, 2026), between(rng, 1, 12), between(rng, 1, 28), between(rng, 0, 23),
                between(rng, 0, 59), between(rng, 0, 59))

    def iso_time(self):
        y, mo, d, h, mi, s = self.date()
        form = pick(self.rng, ["%04d-%02d-%02dT%02d:%02d:%02dZ", "%04d-%02d-%02dT%02d:%02d:%02d.000Z",
                               "%04d-%02d-%02d %02d:%02d:%02d", "%04d-%02d-%02dT%02d:%02d:%02d+00:00"])
        return form % (y, mo, d, h, mi, s)

    def path(self):
        rng = self.rng
        parts = [pick(rng, self.site.sections)]
        if chance(rng, 0.6):
            parts.append(self.slug())
        if chance(rng, 0.2):
            parts.append(str(between(rng, 1, 99999)))
        return "/" + "/".join(parts) + pick(rng, ["", "", "/", ".html"])

    def asset(self, kind):
        rng = self.rng
        name = pick(rng, self.site.js_modules)
        stamp = "%08x" % rng.getrandbits(32)
        if kind == "img":
            return "%simages/%s-%s.%s" % (self.site.asset_dir, self.slug(2), stamp[:6],
                                          pick(rng, ["jpg", "png", "webp", "svg"]))
        if chance(rng, 0.5):
            return "%s%s/%s.%s.%s" % (self.site.asset_dir, kind, name, stamp, kind)
        return "%s%s/%s.%s?v=%d" % (self.site.asset_dir, kind, name, kind, between(rng, 1, 400))

    def price(self):
        return "%d.%02d" % (between(self.rng, 1, 499), pick(self.rng, [0, 49, 95, 99, between(self.rng, 0, 99)]))

    def inline_text(self, sentences):
        rng = self.rng
        out = []
        for _ in range(sentences):
            s = self.sentence()
            if chance(rng, 0.35):
                words = s.split(" ")
                k = between(rng, 0, len(words) - 1)
                tag = pick(rng, HTML_TEXT_TAGS)
                if tag == "a":
                    words[k] = '<a href=%s>%s</a>' % (self.site_quote(self.path()), words[k])
                elif tag == "span" or tag == "abbr":
                    words[k] = '<%s class=%s>%s</%s>' % (tag, self.site_quote(self.site.class_attr(rng, 1)), words[k], tag)
                else:
                    words[k] = "<%s>%s</%s>" % (tag, words[k], tag)
                s = " ".join(words)
            if chance(rng, 0.15):
                words = s.split(" ")
                k = between(rng, 0, len(words) - 1)
                words[k] += " " + pick(rng, ENTITIES)
                s = " ".join(words)
            out.append(s)
        return " ".join(out)

    def site_quote(self, value):
        q = self.site.quote
        return q + value + q


# markup

class Markup:
    def __init__(self, site, rng):
        self.site = site
        self.rng = rng
        self.text = Text(site, rng)
        self.parts = []
        self.size = 0
        self.depth = 0
        self.pretty = not site.minified_html

    def line(self, content):
        if self.pretty:
            content = self.site.indent * self.depth + content + "\n"
        self.parts.append(content)
        self.size += len(content)

    def attrs(self, pairs):
        q = self.site.quote
        out = []
        for name, value in pairs:
            if value is None:
                out.append(" " + name)
            else:
                out.append(" %s=%s%s%s" % (name, q, value, q))
        return "".join(out)

    def open(self, tag, pairs=()):
        self.line("<%s%s>" % (tag, self.attrs(pairs)))
        self.depth += 1

    def close(self, tag):
        self.depth -= 1
        self.line("</%s>" % tag)

    def leaf(self, tag, content, pairs=()):
        self.line("<%s%s>%s</%s>" % (tag, self.attrs(pairs), content, tag))

    def void(self, tag, pairs):
        self.line("<%s%s%s" % (tag, self.attrs(pairs), self.site.void_end))

    def cls(self, count=None):
        return ("class", self.site.class_attr(self.rng, count))

    def result(self):
        return "".join(self.parts)

    # head

    def head(self, title):
        rng, site, text = self.rng, self.site, self.text
        self.line("<!DOCTYPE html>" if site.upper_doctype else "<!doctype html>")
        self.open("html", [("lang", site.lang_code)])
        self.open("head")
        self.void("meta", [("charset", site.charset)])
        if chance(rng, 0.3):
            self.void("meta", [("http-equiv", "X-UA-Compatible"), ("content", "IE=edge")])
        self.void("meta", [("name", "viewport"), ("content", pick(rng, [
            "width=device-width, initial-scale=1", "width=device-width, initial-scale=1.0",
            "width=device-width, initial-scale=1, shrink-to-fit=no"]))])
        self.leaf("title", "%s %s %s" % (title, pick(rng, ["|", "-", "&mdash;", "&middot;"]), site.brand))
        self.void("meta", [("name", "description"), ("content", text.sentence(8, 20))])
        if chance(rng, 0.6):
            for prop in pick_some(rng, ["og:title", "og:description", "og:type", "og:url", "og:image",
                                        "og:site_name", "twitter:card", "twitter:title"], between(rng, 2, 6)):
                value = title if "title" in prop else text.sentence(5, 12) if "desc" in prop else \
                    "https://www.%s%s" % (site.domain, text.path())
                key = "name" if prop.startswith("twitter") else "property"
                self.void("meta", [(key, prop), ("content", value)])
        self.void("link", [("rel", "canonical"), ("href", "https://www.%s%s" % (site.domain, text.path()))])
        self.void("link", [("rel", "icon"), ("href", pick(rng, ["/favicon.ico", "/favicon.png",
                                                                 site.asset_dir + "img/favicon.svg"]))])
        for _ in range(between(rng, 1, 3)):
            self.void("link", [("rel", "stylesheet"), ("href", text.asset("css"))])
        if chance(rng, 0.3):
            self.void("link", [("rel", "preconnect"), ("href", "https://cdn.%s" % site.domain)])
        if chance(rng, 0.35):
            self.open("style")
            self.raw_block(css_text(site, rng, between(rng, 300, 2500), force_pretty=self.pretty))
            self.close("style")
        for _ in range(between(rng, 0, 2)):
            pairs = [("src", text.asset("js"))]
            if chance(rng, 0.5):
                pairs.append((pick(rng, ["defer", "async"]), None))
            self.line("<script%s></script>" % self.attrs(pairs))
        if chance(rng, 0.4):
            self.open("script")
            self.raw_block(js_text(site, rng, between(rng, 200, 1500)))
            self.close("script")
        if chance(rng, 0.2):
            self.line('<script type="application/ld+json">%s</script>' % json.dumps({
                "@context": "https://schema.org", "@type": pick(rng, ["Organization", "WebSite", "Article",
                                                                      "Product", "BreadcrumbList"]),
                "name": site.brand, "url": "https://www.%s/" % site.domain,
                "description": text.sentence(5, 12)}, separators=(",", ":")))
        self.close("head")

    def raw_block(self, content):
        if self.pretty:
            content = content.rstrip("\n") + "\n"
        self.parts.append(content)
        self.size += len(content)

    # body blocks

    def nav(self):
        rng, site, text = self.rng, self.site, self.text
        self.open("header", [self.cls()])
        self.open("div", [self.cls()])
        self.line('<a href="/" class=%s><img src=%s alt=%s width="%d" height="%d"%s</a>' % (
            text.site_quote(site.class_attr(rng, 1)), text.site_quote(text.asset("img")),
            text.site_quote(site.brand), between(rng, 80, 240), between(rng, 24, 80),
            site.void_end))
        self.open("nav", [self.cls(), ("aria-label", pick(rng, ["Main", "Primary", "main navigation"]))])
        self.open("ul", [self.cls()])
        for label in site.nav:
            self.leaf("li", '<a href=%s class=%s>%s</a>' % (text.site_quote("/" + label.lower().replace(" ", "-")),
                                                            text.site_quote(site.class_attr(rng, 1)), label),
                      [self.cls(1)])
        self.close("ul")
        self.close("nav")
        if chance(rng, 0.5):
            self.search_form()
        self.close("div")
        self.close("header")

    def search_form(self):
        rng, text = self.rng, self.text
        self.open("form", [("action", "/search"), ("method", "get"), self.cls(), ("role", "search")])
        self.void("input", [("type", "search"), ("name", "q"), ("placeholder", self.site.label(rng, 2) + "&hellip;"),
                            self.cls(1), ("aria-label", "Search")])
        self.leaf("button", text.words(1).capitalize(), [("type", "submit"), self.cls()])
        self.close("form")

    def article(self):
        rng, text = self.rng, self.text
        self.open("article", [self.cls()])
        self.leaf(pick(rng, ["h1", "h2", "h2", "h3"]), text.title(), [self.cls(1)])
        y, mo, d, h, mi, s = text.date()
        self.leaf("p", 'By <a href=%s>%s</a> %s <time datetime="%04d-%02d-%02dT%02d:%02d:%02dZ">%04d-%02d-%02d</time>' % (
            text.site_quote("/author/" + text.slug(2)), text.person(), pick(rng, ["&middot;", "|", "&mdash;", "on"]),
            y, mo, d, h, mi, s, y, mo, d), [self.cls(1)])
        for _ in range(between(rng, 1, 6)):
            self.leaf("p", text.inline_text(between(rng, 1, 5)))
        if chance(rng, 0.3):
            self.figure()
        self.close("article")

    def figure(self):
        rng, text = self.rng, self.text
        self.open("figure", [self.cls(1)])
        self.void("img", [("src", text.asset("img")), ("alt", text.words(between(rng, 2, 5))),
                          ("width", str(pick(rng, [300, 480, 640, 800, 1200]))),
                          ("height", str(pick(rng, [200, 320, 400, 600, 800]))), ("loading", "lazy")])
        self.leaf("figcaption", text.sentence(3, 10))
        self.close("figure")

    def item_list(self):
        rng, text = self.rng, self.text
        tag = pick(rng, ["ul", "ul", "ol"])
        self.open(tag, [self.cls()])
        for _ in range(between(rng, 3, 12)):
            if chance(rng, 0.5):
                self.leaf("li", '<a href=%s>%s</a>' % (text.site_quote(text.path()), text.title()), [self.cls(1)])
            else:
                self.leaf("li", text.inline_text(1))
        self.close(tag)

    def table(self):
        rng, text = self.rng, self.text
        columns = between(rng, 2, 6)
        self.open("table", [self.cls()])
        self.open("thead")
        self.open("tr")
        for _ in range(columns):
            self.leaf("th", text.words(between(rng, 1, 2)).capitalize(), [("scope", "col")])
        self.close("tr")
        self.close("thead")
        self.open("tbody")
        for _ in range(between(rng, 2, 15)):
            self.open("tr")
            for c in range(columns):
                if c == 0:
                    cell = text.words(between(rng, 1, 3))
                elif chance(rng, 0.5):
                    cell = pick(rng, ["$", "&euro;", "", ""]) + text.price()
                else:
                    cell = str(between(rng, 0, 10000))
                self.leaf("td", cell)
            self.close("tr")
        self.close("tbody")
        self.close("table")

    def form(self):
        rng, text, site = self.rng, self.text, self.site
        self.open("form", [("action", text.path()), ("method", pick(rng, ["post", "post", "get"])), self.cls(),
                           ("id", pick(rng, site.ids))])
        if chance(rng, 0.5):
            self.void("input", [("type", "hidden"), ("name", pick(rng, ["csrf_token", "_token", "authenticity_token"])),
                                ("value", "%032x" % rng.getrandbits(128))])
        for _ in range(between(rng, 2, 8)):
            name = "_".join(text.words(between(rng, 1, 2)).split(" "))
            kind = pick(rng, INPUT_TYPES)
            self.open("div", [self.cls()])
            self.leaf("label", text.words(between(rng, 1, 3)).capitalize(), [("for", name)])
            if chance(rng, 0.15):
                self.open("select", [("id", name), ("name", name), self.cls(1)])
                for _ in range(between(rng, 2, 8)):
                    value = text.words(1)
                    self.leaf("option", value.capitalize(), [("value", value)])
                self.close("select")
            elif chance(rng, 0.1):
                self.leaf("textarea", "", [("id", name), ("name", name), ("rows", str(between(rng, 3, 8))), self.cls(1)])
            else:
                pairs = [("type", kind), ("id", name), ("name", name), self.cls(1)]
                if kind in ("text", "email", "search", "tel", "url"):
                    pairs.append(("placeholder", text.words(between(rng, 1, 3)).capitalize()))
                if chance(rng, 0.4):
                    pairs.append(("required", None))
                if chance(rng, 0.2):
                    pairs.append(("autocomplete", pick(rng, ["off", "email", "name", "current-password"])))
                self.void("input", pairs)
            self.close("div")
        self.leaf("button", text.words(between(rng, 1, 2)).capitalize(), [("type", "submit"), self.cls()])
        self.close("form")

    def cards(self):
        rng, text = self.rng, self.text
        self.open("div", [self.cls()])
        for _ in range(between(rng, 2, 12)):
            ident = between(rng, 100, 99999)
            self.open("div", [self.cls(), ("data-id", str(ident))])
            self.line('<a href=%s>' % text.site_quote(text.path()))
            self.void("img", [("src", text.asset("img")), ("alt", text.title()), ("loading", "lazy")])
            self.line("</a>")
            self.open("div", [self.cls(1)])
            self.leaf(pick(rng, ["h3", "h4", "h2"]), '<a href=%s>%s</a>' % (text.site_quote(text.path()), text.title()),
                      [self.cls(1)])
            if chance(rng, 0.6):
                self.leaf("span", pick(rng, ["$", "&euro;", "&pound;", ""]) + text.price(), [self.cls(1)])
            if chance(rng, 0.5):
                self.leaf("p", text.sentence(4, 14), [self.cls(1)])
            if chance(rng, 0.5):
                self.leaf("button", text.words(2).capitalize(), [("type", "button"), self.cls(),
                                                                  ("data-product-id", str(ident))])
            self.close("div")
            self.close("div")
        self.close("div")

    def comments(self):
        rng, text = self.rng, self.text
        self.open("section", [self.cls(), ("id", "comments")])
        self.leaf("h2", "%d %s" % (between(rng, 1, 80), text.words(1)))
        for _ in range(between(rng, 1, 8)):
            ident = between(rng, 1000, 999999)
            self.open("div", [self.cls(), ("id", "comment-%d" % ident)])
            self.void("img", [("src", "/avatar/%x.png" % rng.getrandbits(40)), ("alt", ""), ("width", "40"), ("height", "40"),
                              self.cls(1)])
            self.open("div", [self.cls(1)])
            self.leaf("p", '<strong>%s</strong> <span class=%s>%s</span>' % (
                text.person(), text.site_quote(self.site.class_attr(rng, 1)), text.iso_time()[:10]), [self.cls(1)])
            self.leaf("p", text.inline_text(between(rng, 1, 3)))
            self.close("div")
            self.close("div")
        self.close("section")

    def hero(self):
        rng, text = self.rng, self.text
        self.open("section", [self.cls()])
        self.leaf("h1", text.title(), [self.cls(1)])
        self.leaf("p", text.sentence(6, 20), [self.cls(1)])
        self.leaf("a", text.words(2).capitalize(), [("href", text.path()), self.cls()])
        self.close("section")

    def inline_script(self):
        self.open("script")
        self.raw_block(js_text(self.site, self.rng, between(self.rng, 150, 1200)))
        self.close("script")

    def footer(self):
        rng, text, site = self.rng, self.text, self.site
        self.open("footer", [self.cls()])
        for _ in range(between(rng, 1, 4)):
            self.open("div", [self.cls()])
            self.leaf("h4", text.words(between(rng, 1, 2)).capitalize())
            self.open("ul", [self.cls(1)])
            for _ in range(between(rng, 2, 6)):
                self.leaf("li", '<a href=%s>%s</a>' % (text.site_quote(text.path()), site.label(rng, between(rng, 1, 3))))
            self.close("ul")
            self.close("div")
        self.leaf("p", "&copy; %d %s. %s" % (between(rng, 2019, 2026), site.brand, text.sentence(3, 6)), [self.cls(1)])
        self.close("footer")

    def block(self):
        choice = pick_weighted(self.rng, [(self.article, 0.3), (self.item_list, 0.12), (self.table, 0.1),
                                          (self.form, 0.08), (self.cards, 0.15), (self.comments, 0.1),
                                          (self.hero, 0.08), (self.inline_script, 0.04),
                                          (self.figure, 0.03)])
        choice()


def html_text(site, rng, target):
    page = Markup(site, rng)
    text = page.text
    if target < 1500 or (target < 4096 and chance(rng, 0.5)):
        kind = pick(rng, ["fragment", "fragment", "fragment", "status"])
        if kind == "status":
            code = pick(rng, [(301, "Moved Permanently"), (302, "Found"), (404, "Not Found"), (403, "Forbidden"),
                              (500, "Internal Server Error"), (503, "Service Unavailable")])
            page.line("<html>")
            page.line("<head><title>%d %s</title></head>" % code)
            page.line("<body>")
            page.line("<center><h1>%d %s</h1></center>" % code)
            if code[0] < 400:
                page.line("<p>The document has moved <a href=%s>here</a>.</p>" % text.site_quote(
                    "https://www.%s%s" % (site.domain, text.path())))
            page.line("<hr><center>%s</center>" % pick(rng, ["nginx", "Apache", "openresty", site.brand.lower()]))
            page.line("</body>")
            page.line("</html>")
            while page.size < target:
                page.line("<!-- %s -->" % text.sentence(3, 10))
            return page.result()
        while page.size < target:
            pick_weighted(rng, [(page.cards, 0.3), (page.item_list, 0.25), (page.comments, 0.15),
                                (page.article, 0.15), (page.form, 0.08), (page.table, 0.07)])()
        return page.result()

    page.head(text.title())
    page.open("body", [page.cls()])
    page.nav()
    page.open("main", [page.cls(), ("id", pick(rng, site.ids))])
    footer_guess = 700
    while page.size < target - footer_guess:
        page.block()
    page.close("main")
    page.footer()
    for _ in range(between(rng, 0, 3)):
        page.line("<script src=%s></script>" % text.site_quote(text.asset("js")))
    page.close("body")
    page.close("html")
    return page.result()


# scripts

class Script:
    def __init__(self, site, rng):
        self.site = site
        self.rng = rng
        self.text = Text(site, rng)
        self.lines = []
        self.size = 0
        self.depth = 0
        self.modern = site.js_style in ("es6",)
        self.q = site.js_quote

    def line(self, content):
        content = self.site.js_indent * self.depth + content + "\n"
        self.lines.append(content)
        self.size += len(content)

    def s(self, value):
        return self.q + value + self.q

    def decl(self):
        return "const" if self.modern else "var"

    def local(self):
        return pick(self.rng, JS_LOCALS)

    def selector(self):
        rng, site = self.rng, self.site
        name = site.class_zipf.draw(rng).split(" ")[0]
        return pick(rng, ["." + name, "#" + pick(rng, site.ids), "[data-%s]" % pick(rng, site.js_modules),
                          "." + name + " " + pick(rng, ["a", "li", "button", "input", "." + site.class_zipf.draw(rng)])])

    def expression(self):
        rng = self.rng
        form = between(rng, 0, 9)
        if form == 0:
            return "%s(%s)" % (pick(rng, JS_DOM), self.s(self.selector() if chance(rng, 0.5) else pick(rng, self.site.ids)))
        if form == 1:
            return "%s.%s" % (self.local(), pick(rng, JS_PROPS))
        if form == 2:
            return "%s(%s, %s)" % (pick(rng, self.site.functions), self.local(), self.local())
        if form == 3:
            return self.s(self.text.words(between(rng, 1, 4)))
        if form == 4:
            return str(pick(rng, [0, 1, 2, 10, 100, 250, 300, 500, 1000, 5000, between(rng, 0, 99999)]))
        if form == 5:
            return "%s.%s(%s)" % (self.local(), pick(rng, JS_METHODS), self.local())
        if form == 6:
            return "%s %s %s" % (self.local(), pick(rng, ["===", "!==", "&&", "||", "+", "-", "<", ">=", "*"]), self.local())
        if form == 7:
            return "!%s.%s" % (self.local(), pick(rng, JS_PROPS))
        if form == 8:
            return pick(rng, ["null", "true", "false", "undefined", "this", "[]", "{}"])
        return "%s[%s]" % (self.local(), self.s(self.text.words(1)) if chance(rng, 0.5) else "i")

    def statement(self, budget):
        rng = self.rng
        form = between(rng, 0, 11)
        if form <= 2:
            self.line("%s %s = %s;" % (self.decl() if not self.modern or chance(rng, 0.7) else "let",
                                       self.local(), self.expression()))
        elif form == 3:
            self.line("if (%s) {" % self.expression())
            self.depth += 1
            self.statement(budget - 1) if budget > 0 else self.line("return;")
            self.depth -= 1
            if chance(rng, 0.3):
                self.line("} else {")
                self.depth += 1
                self.line("%s.%s(%s);" % (self.local(), pick(rng, JS_METHODS), self.expression()))
                self.depth -= 1
            self.line("}")
        elif form == 4:
            if self.modern:
                self.line("for (const %s of %s) {" % (self.local(), self.local()))
            else:
                self.line("for (var i = 0; i < %s.length; i++) {" % self.local())
            self.depth += 1
            for _ in range(between(rng, 1, 3)):
                self.statement(budget - 2) if budget > 0 else self.line("%s++;" % self.local())
            self.depth -= 1
            self.line("}")
        elif form == 5:
            target = self.local()
            if self.site.js_style == "jquery":
                self.line("$(%s).on(%s, function (e) {" % (self.s(self.selector()), self.s(pick(rng, JS_EVENTS))))
            elif self.modern:
                self.line("%s.addEventListener(%s, (e) => {" % (target, self.s(pick(rng, JS_EVENTS))))
            else:
                self.line("%s.addEventListener(%s, function (e) {" % (target, self.s(pick(rng, JS_EVENTS))))
            self.depth += 1
            if chance(rng, 0.5):
                self.line("e.preventDefault();")
            for _ in range(between(rng, 1, 3)):
                self.statement(budget - 2) if budget > 0 else self.line("%s();" % pick(rng, self.site.functions))
            self.depth -= 1
            self.line("});")
        elif form == 6:
            self.line("return %s;" % self.expression())
        elif form == 7:
            self.line("// %s" % self.text.sentence(3, 10).rstrip(".!?:").lower())
        elif form == 8:
            url = self.site.api_prefix + pick(rng, self.site.entities)[0] + "s"
            if self.modern:
                self.line("const %s = await fetch(`%s/${%s}`);" % (pick(rng, ["res", "response"]), url, self.local()))
                self.line("if (!res.ok) throw new Error(%s);" % self.s(self.text.words(between(rng, 2, 4))))
            elif self.site.js_style == "jquery":
                self.line("$.ajax({ url: %s, type: %s, dataType: 'json', success: function (data) {" % (
                    self.s(url), self.s(pick(rng, ["GET", "POST"]))))
                self.depth += 1
                self.line("%s(data);" % pick(rng, self.site.functions))
                self.depth -= 1
                self.line("} });")
            else:
                self.line("var xhr = new XMLHttpRequest();")
                self.line("xhr.open(%s, %s + %s, true);" % (self.s(pick(rng, ["GET", "POST"])), self.s(url + "/"), self.local()))
                self.line("xhr.setRequestHeader('Content-Type', 'application/json');")
        elif form == 9:
            self.line("%s.%s(%s);" % (self.local(), pick(rng, JS_METHODS), self.expression()))
        elif form == 10:
            self.line("%s.%s = %s;" % (self.local(), pick(rng, JS_PROPS), self.expression()))
        else:
            self.line("%s(%s);" % (pick(rng, self.site.functions), self.expression()))

    def function(self):
        rng = self.rng
        name = pick(rng, self.site.functions)
        params = ", ".join(pick_some(rng, JS_LOCALS, between(rng, 0, 3)))
        if self.modern and chance(rng, 0.5):
            self.line("%s %s = %s(%s) => {" % ("export const" if chance(rng, 0.2) else "const", name,
                                                "async " if chance(rng, 0.3) else "", params))
            end = "};"
        elif self.modern and chance(rng, 0.3):
            self.line("%sfunction %s(%s) {" % ("async " if chance(rng, 0.3) else "", name, params))
            end = "}"
        else:
            self.line("function %s(%s) {" % (name, params))
            end = "}"
        self.depth += 1
        for _ in range(between(rng, 2, 9)):
            self.statement(2)
        self.depth -= 1
        self.line(end)
        self.line("")

    def object_literal(self):
        rng = self.rng
        self.line("%s %s = {" % (self.decl(), pick(rng, ["config", "defaults", "options", "settings",
                                                         "CONFIG", "messages", "i18n", "routes"])))
        self.depth += 1
        for _ in range(between(rng, 3, 14)):
            key = camel(self.text.words(between(rng, 1, 2)).split(" "))
            value = pick_weighted(rng, [(self.expression(), 0.4), (self.s(self.text.sentence(2, 8)), 0.3),
                                        (self.s("https://%s%s" % (self.site.domain, self.text.path())), 0.1),
                                        ("{ enabled: %s, timeout: %d }" % (pick(rng, ["true", "false"]), between(rng, 100, 30000)), 0.1),
                                        ("[%s]" % ", ".join(self.s(w) for w in self.text.words(between(rng, 1, 5)).split(" ")), 0.1)])
            self.line("%s: %s," % (key, value))
        self.depth -= 1
        self.line("};")
        self.line("")

    def klass(self):
        rng = self.rng
        name = pick(rng, JS_NOUNS) + pick(rng, ["", "View", "Controller", "Component", "Manager", "Store"])
        self.line("class %s%s {" % (name, " extends " + pick(rng, ["Component", "Base", "EventEmitter", "HTMLElement"])
                                     if chance(rng, 0.5) else ""))
        self.depth += 1
        self.line("constructor(%s) {" % pick(rng, ["options", "props", "el, options", "config = {}"]))
        self.depth += 1
        for _ in range(between(rng, 1, 5)):
            self.line("this.%s = %s;" % (self.local(), self.expression()))
        self.depth -= 1
        self.line("}")
        for _ in range(between(rng, 1, 5)):
            self.line("")
            self.line("%s(%s) {" % (pick(rng, self.site.functions), ", ".join(pick_some(rng, JS_LOCALS, between(rng, 0, 2)))))
            self.depth += 1
            for _ in range(between(rng, 1, 6)):
                self.statement(2)
            self.depth -= 1
            self.line("}")
        self.depth -= 1
        self.line("}")
        self.line("")

    def module(self, target):
        rng = self.rng
        if self.modern:
            for _ in range(between(rng, 0, 4)):
                self.line("import %s from %s;" % (pick(rng, JS_NOUNS), self.s("./" + pick(rng, self.site.js_modules))))
        else:
            self.line(self.s("use strict") + ";")
        if chance(rng, 0.3):
            self.line("/* %s */" % self.text.sentence(4, 12))
        while self.size < target:
            pick_weighted(rng, [(self.function, 0.55), (self.object_literal, 0.15),
                                (self.klass, 0.2 if self.modern else 0.02),
                                (lambda: self.statement(2), 0.1)])()

    def bundle(self, target):
        rng = self.rng
        self.line("(self.webpackChunk%s = self.webpackChunk%s || []).push([[%d], {" % (
            self.site.brand, self.site.brand, between(rng, 1, 900)))
        while self.size < target:
            path = "./src/%s/%s.js" % (pick(rng, ["components", "utils", "pages", "lib", "store"]),
                                       pick(rng, self.site.js_modules))
            self.line("/***/ %s:" % json.dumps(path))
            self.line("/***/ (function(module, __webpack_exports__, __webpack_require__) {")
            self.line("")
            self.line('"use strict";')
            self.line("__webpack_require__.r(__webpack_exports__);")
            start = self.size
            self.module(start + between(rng, 800, 6000))
            self.line("/***/ }),")
            self.line("")
        self.line("}]);")


def minify_js(source):
    out = []
    i = 0
    n = len(source)
    last = ""
    while i < n:
        c = source[i]
        if c in "\"'`":
            j = i + 1
            while j < n and source[j] != c:
                j += 2 if source[j] == "\\" else 1
            token = source[i:j + 1]
            i = j + 1
        elif source.startswith("//", i) and (not out or out[-1][-1:] in "(,=:[!&|?{};\n " or last == ""):
            j = source.find("\n", i)
            i = n if j < 0 else j
            continue
        elif source.startswith("/*", i):
            j = source.find("*/", i)
            j = n if j < 0 else j + 2
            if source.startswith("/*!", i):
                out.append(source[i:j])
            i = j
            continue
        elif c.isspace():
            j = i
            while j < n and source[j].isspace():
                j += 1
            if out and (out[-1][-1:].isalnum() or out[-1][-1:] in "_$") and j < n and (source[j].isalnum() or source[j] in "_$"):
                out.append(" ")
            i = j
            continue
        else:
            token = c
            i += 1
        out.append(token)
        last = token
    return "".join(out)


def js_text(site, rng, target):
    minified = chance(rng, site.js_minified)
    script = Script(site, rng)
    if minified:
        target = target * 3 // 2
    if target > 60000 and chance(rng, 0.6):
        script.bundle(target)
    else:
        script.module(target)
    text = "".join(script.lines)
    return minify_js(text) if minified else text


# style sheets

def css_value(site, rng, prop):
    if prop in CSS_KEYWORDS:
        return pick(rng, CSS_KEYWORDS[prop])
    if prop in CSS_LENGTH_PROPS:
        if prop in ("margin", "padding") and chance(rng, 0.5):
            return " ".join(pick(rng, CSS_LENGTHS) for _ in range(pick(rng, [2, 2, 4, 3])))
        if prop in ("width", "max-width", "height") and chance(rng, 0.3):
            return pick(rng, ["100%", "50%", "auto", "100vh", "calc(100%% - %dpx)" % between(rng, 10, 300)])
        return pick(rng, CSS_LENGTHS)
    if prop in CSS_COLOR_PROPS:
        if chance(rng, 0.15):
            return "var(%s)" % pick(rng, site.css_vars)
        return pick(rng, site.palette) if chance(rng, 0.6) else pick(rng, CSS_NAMED_COLORS)
    if prop == "font-size":
        return pick(rng, CSS_FONT_SIZES)
    if prop == "font-family":
        return pick(rng, CSS_FONTS) if chance(rng, 0.7) else '"%s", sans-serif' % site.font
    if prop in ("border", "border-bottom", "border-top", "border-left", "border-right"):
        return "%s %s %s" % (pick(rng, ["1px", "1px", "2px", "3px"]), pick(rng, ["solid", "solid", "dashed", "dotted"]),
                             pick(rng, site.palette + CSS_NAMED_COLORS))
    if prop == "transition":
        return "%s %s %s" % (pick(rng, ["all", "opacity", "transform", "color", "background-color"]),
                             pick(rng, [".2s", ".3s", "0.15s", "250ms", ".5s"]), pick(rng, CSS_TIMINGS))
    if prop == "transform":
        return pick(rng, ["translateY(-50%)", "translate(-50%, -50%)", "rotate(45deg)", "scale(1.05)", "none",
                          "translateX(%dpx)" % between(rng, -200, 200), "translate3d(0, 0, 0)"])
    if prop == "box-shadow":
        return "0 %dpx %dpx %s" % (between(rng, 0, 8), between(rng, 2, 24), pick(rng, ["rgba(0, 0, 0, 0.1)",
                                                                                     "rgba(0,0,0,.15)", "rgba(0, 0, 0, .2)"]))
    if prop == "animation":
        return "%s %s %s infinite" % (pick(rng, site.js_modules), pick(rng, ["1s", "2s", ".8s"]), pick(rng, CSS_TIMINGS))
    if prop == "filter":
        return pick(rng, ["blur(4px)", "grayscale(100%)", "brightness(.9)", "drop-shadow(0 1px 2px rgba(0,0,0,.2))"])
    if prop == "background":
        if chance(rng, 0.3):
            return 'url("%simages/%s.png") no-repeat center' % (site.asset_dir, pick(rng, site.js_modules))
        if chance(rng, 0.3):
            return "linear-gradient(%s, %s, %s)" % (pick(rng, ["to right", "to bottom", "180deg", "45deg"]),
                                                    pick(rng, site.palette), pick(rng, site.palette))
        return pick(rng, site.palette + CSS_NAMED_COLORS)
    return pick(rng, CSS_LENGTHS)


CSS_PROP_ZIPF = Zipf(["display", "margin", "padding", "color", "width", "font-size", "background-color",
                      "position", "height", "border", "text-align", "font-weight", "line-height", "top",
                      "background", "left", "margin-bottom", "border-radius", "margin-top", "padding-left",
                      "max-width", "transition", "overflow", "z-index", "opacity", "cursor", "justify-content",
                      "align-items", "flex", "transform", "box-shadow", "right", "font-family",
                      "text-decoration", "padding-top", "padding-bottom", "content", "flex-direction",
                      "white-space", "vertical-align", "min-height", "box-sizing", "list-style", "gap",
                      "border-bottom", "text-transform", "letter-spacing", "outline", "visibility",
                      "margin-left", "margin-right", "padding-right", "flex-wrap", "bottom", "font-style",
                      "border-color", "user-select", "pointer-events", "object-fit", "appearance",
                      "grid-template-columns", "background-size", "background-position", "background-repeat",
                      "animation", "filter", "border-top", "min-width", "max-height", "overflow-x", "fill",
                      "stroke", "word-wrap", "text-indent", "border-bottom-color"], 3.0)


class Style:
    def __init__(self, site, rng, pretty):
        self.site = site
        self.rng = rng
        self.pretty = pretty
        self.parts = []
        self.size = 0

    def add(self, text):
        self.parts.append(text)
        self.size += len(text)

    def selector(self):
        rng, site = self.rng, self.site
        picks = []
        for _ in range(pick_weighted(rng, [(1, 0.7), (2, 0.2), (3, 0.1)])):
            name = "." + site.class_zipf.draw(rng).split(" ")[0]
            if chance(rng, 0.3):
                name += " " + pick(rng, ["a", "li", "p", "span", "img", "h2", "h3", "button", "input",
                                         "> li", "> a", "." + site.class_zipf.draw(rng)])
            if chance(rng, 0.25):
                name += pick(rng, CSS_PSEUDO)
            picks.append(name)
        if chance(rng, 0.05):
            picks = [pick(rng, ["body", "html", "*", "a", "h1, h2, h3", "img", "button", "input, select, textarea",
                                "ul", "table", "*, *::before, *::after"])]
        return (", " if self.pretty else ",").join(picks)

    def declarations(self, indent):
        rng = self.rng
        out = []
        for _ in range(between(rng, 1, 9)):
            prop = CSS_PROP_ZIPF.draw(rng)
            value = css_value(self.site, rng, prop)
            if chance(rng, 0.03):
                value += " !important"
            if prop in CSS_VENDOR_PROPS and chance(rng, 0.35):
                for vendor in pick_some(rng, ["-webkit-", "-moz-", "-ms-", "-o-"], between(rng, 1, 3)):
                    out.append((vendor + prop, value))
            out.append((prop, value))
        if self.pretty:
            return "".join("%s%s: %s;\n" % (indent, p, v) for p, v in out)
        return ";".join("%s:%s" % (p, v.replace(", ", ",")) for p, v in out)

    def rule(self, indent=""):
        inner = indent + self.site.css_indent
        if self.pretty:
            self.add("%s%s {\n%s%s}\n" % (indent, self.selector(), self.declarations(inner), indent))
            if chance(self.rng, 0.6):
                self.add("\n")
        else:
            self.add("%s{%s}" % (self.selector(), self.declarations("")))

    def media(self):
        rng = self.rng
        query = pick(rng, CSS_MEDIA)
        self.add("@media %s {\n" % query if self.pretty else "@media %s{" % query.replace(": ", ":"))
        for _ in range(between(rng, 1, 6)):
            self.rule(self.site.css_indent if self.pretty else "")
        self.add("}\n\n" if self.pretty else "}")

    def font_face(self):
        rng, site = self.rng, self.site
        name = site.font
        weight = pick(rng, ["400", "700", "300", "500", "normal", "bold"])
        path = "%sfonts/%s-%s" % (site.asset_dir, name.lower().replace(" ", "-"), weight)
        body = [("font-family", '"%s"' % name),
                ("src", 'url("%s.woff2") format("woff2"), url("%s.woff") format("woff")' % (path, path)),
                ("font-weight", weight), ("font-style", "normal"), ("font-display", pick(rng, ["swap", "fallback"]))]
        if self.pretty:
            self.add("@font-face {\n%s}\n\n" % "".join("%s%s: %s;\n" % (site.css_indent, p, v) for p, v in body))
        else:
            self.add("@font-face{%s}" % ";".join("%s:%s" % (p, v) for p, v in body))

    def keyframes(self):
        rng = self.rng
        name = pick(rng, self.site.js_modules)
        steps = pick(rng, [[("from", "opacity: 0"), ("to", "opacity: 1")],
                           [("0%", "transform: rotate(0deg)"), ("100%", "transform: rotate(360deg)")],
                           [("0%", "transform: translateY(0)"), ("50%", "transform: translateY(-10px)"),
                            ("100%", "transform: translateY(0)")]])
        for prefix in (["-webkit-", ""] if chance(rng, 0.4) else [""]):
            if self.pretty:
                self.add("@%skeyframes %s {\n%s}\n\n" % (prefix, name, "".join(
                    "%s%s { %s; }\n" % (self.site.css_indent, k, v) for k, v in steps)))
            else:
                self.add("@%skeyframes %s{%s}" % (prefix, name, "".join("%s{%s}" % (k, v.replace(": ", ":")) for k, v in steps)))

    def root(self):
        rng, site = self.rng, self.site
        body = [(v, pick(rng, site.palette) if "color" in v or "brand" in v else pick(rng, CSS_LENGTHS))
                for v in site.css_vars]
        if self.pretty:
            self.add(":root {\n%s}\n\n" % "".join("%s%s: %s;\n" % (site.css_indent, k, v) for k, v in body))
        else:
            self.add(":root{%s}" % ";".join("%s:%s" % (k, v) for k, v in body))


def css_text(site, rng, target, force_pretty=None):
    pretty = not chance(rng, site.css_minified) if force_pretty is None else force_pretty
    style = Style(site, rng, pretty)
    if target > 3000 and chance(rng, 0.5):
        style.add("/*! %s v%d.%d.%d | %s */\n" % (site.brand.lower(), between(rng, 1, 9), between(rng, 0, 20),
                                                   between(rng, 0, 9), pick(rng, ["MIT License", "(c) %s" % site.brand])))
    if chance(rng, 0.3):
        style.root()
    if target > 6000 and chance(rng, 0.5):
        style.font_face()
    while style.size < target:
        pick_weighted(rng, [(style.rule, 0.82), (style.media, 0.12), (style.keyframes, 0.03),
                            (style.font_face, 0.01), (lambda: style.add("/* %s */\n" % Text(site, rng).title()
                                                                        if pretty else ""), 0.02)])()
    return "".join(style.parts)


# api responses

def json_key(site, name):
    if site.json_case == "camel":
        return camel(name.split("_"))
    return name


def json_value(site, rng, text, name, kind):
    if kind == "int":
        return between(rng, 1, 9999999)
    if kind == "nullint":
        return None if chance(rng, 0.4) else between(rng, 1, 99999)
    if kind == "uuid":
        h = "%032x" % rng.getrandbits(128)
        return "%s-%s-%s-%s-%s" % (h[:8], h[8:12], h[12:16], h[16:20], h[20:])
    if kind == "name":
        return text.title()
    if kind == "title":
        return text.title()
    if kind == "slug":
        return text.slug()
    if kind == "sentence":
        return text.sentence(4, 16)
    if kind == "paragraph":
        return " ".join(text.sentence() for _ in range(between(rng, 1, 4)))
    if kind == "url":
        return "https://www.%s%s" % (site.domain, text.path())
    if kind == "image":
        return "https://cdn.%s%s" % (site.domain, text.asset("img"))
    if kind == "email":
        return "%s.%s@%s" % (site.lang.names.draw(rng).lower(), site.lang.names.draw(rng).lower(),
                             pick(rng, [site.domain, "mail.com", "example.org"]))
    if kind == "handle":
        return site.lang.names.draw(rng).lower() + str(between(rng, 1, 999))
    if kind == "first" or kind == "last":
        return site.lang.names.draw(rng)
    if kind == "phone":
        return "+%d %03d %04d %03d" % (between(rng, 1, 49), between(rng, 100, 999), between(rng, 0, 9999), between(rng, 0, 999))
    if kind == "address":
        return "%d %s %s" % (between(rng, 1, 999), site.lang.names.draw(rng), pick(rng, ["Street", "Road", "Avenue", "Lane"]))
    if kind == "city":
        return site.lang.names.draw(rng)
    if kind == "country":
        return pick(rng, ["US", "DE", "FR", "GB", "NL", "ES", "IT", "JP", "CA", "SE"])
    if kind == "zip":
        return "%05d" % between(rng, 1000, 99999)
    if kind == "price":
        return float(text.price()) if chance(rng, 0.6) else text.price()
    if kind == "currency":
        return pick(rng, JSON_CURRENCIES)
    if kind == "small":
        return between(rng, 0, 20)
    if kind == "count":
        return between(rng, 0, 50000)
    if kind == "sku":
        return "%s-%05d" % (site.brand[:3].upper(), between(rng, 0, 99999))
    if kind == "word":
        return site.text_word(rng)
    if kind == "words":
        return [site.text_word(rng) for _ in range(between(rng, 0, 5))]
    if kind == "status":
        return pick(rng, JSON_STATUSES)
    if kind == "kind":
        return pick(rng, site.topic[:12])
    if kind == "time":
        return text.iso_time()
    if kind == "nulltime":
        return None if chance(rng, 0.8) else text.iso_time()
    if kind == "bool":
        return chance(rng, 0.5)
    if kind == "rating":
        return round(1 + 4 * rng.random(), 1)
    if kind == "float":
        return round(1000 * rng.random(), between(rng, 1, 4))
    if kind == "person":
        return {json_key(site, "id"): between(rng, 1, 99999), json_key(site, "name"): text.person(),
                json_key(site, "avatar_url"): "https://cdn.%s/avatars/%x.jpg" % (site.domain, rng.getrandbits(32))}
    if kind == "lat":
        return round(-90 + 180 * rng.random(), 6)
    if kind == "lng":
        return round(-180 + 360 * rng.random(), 6)
    if kind == "locale":
        return pick(rng, JSON_LOCALES)
    if kind == "zone":
        return pick(rng, JSON_ZONES)
    if kind == "version":
        return "%d.%d.%d" % (between(rng, 0, 9), between(rng, 0, 30), between(rng, 0, 99))
    if kind == "meta":
        return {json_key(site, site.text_word(rng)): site.text_word(rng) for _ in range(between(rng, 0, 4))}
    if kind == "dim":
        return pick(rng, [320, 480, 640, 800, 1024, 1200, 1920, between(rng, 16, 4000)])
    if kind == "size":
        return pick(rng, ["XS", "S", "M", "L", "XL", "small", "medium", "large"])
    if kind == "color":
        return pick(rng, site.palette)
    if kind == "role":
        return pick(rng, JSON_ROLES)
    if kind == "perms":
        return pick_some(rng, JSON_PERMISSIONS, between(rng, 1, 4))
    if kind == "mime":
        return pick(rng, JSON_MIME)
    return text.words(between(rng, 1, 3))


def json_record(site, rng, text, entity):
    name, fields = entity
    record = {}
    for field in fields:
        kind = JSON_FIELDS.get(field, "words" if field.endswith("s") and chance(rng, 0.3) else
                               "int" if field.endswith("_id") or field.endswith("_count") else
                               "url" if field.endswith("_url") else "word")
        record[json_key(site, field)] = json_value(site, rng, text, field, kind)
    return record


def json_dump(site, obj):
    if site.json_indent is None:
        return json.dumps(obj, separators=(",", ":"), ensure_ascii=site.json_ascii)
    if site.json_indent == "spaced":
        return json.dumps(obj, ensure_ascii=site.json_ascii)
    return json.dumps(obj, indent=site.json_indent, ensure_ascii=site.json_ascii)


def json_text(site, rng, target):
    text = Text(site, rng)
    entity = pick(rng, site.entities)
    k = lambda name: json_key(site, name)
    if target < 300:
        shape = pick(rng, ["status", "error", "single"])
    else:
        shape = pick(rng, ["list", "list", "list", "results", "bare", "single", "nested"])
    if shape == "status":
        obj = {k("status"): pick(rng, ["ok", "success", "accepted"]), k("request_id"): "%016x" % rng.getrandbits(64)}
        if chance(rng, 0.5):
            obj[k("message")] = text.sentence(2, 8)
        return json_dump(site, obj)
    if shape == "error":
        code = pick(rng, [400, 401, 403, 404, 409, 422, 429, 500])
        return json_dump(site, {k("error"): {k("code"): code, k("message"): text.sentence(3, 12),
                                             k("type"): pick(rng, ["invalid_request", "not_found", "unauthorized",
                                                                   "rate_limited", "server_error"])}})
    if shape == "single":
        obj = json_record(site, rng, text, entity)
        while len(json_dump(site, obj)) < target:
            obj[k(pick(rng, ["related", "history", "variants", "items", "children"]) + str(len(obj)))] = [
                json_record(site, rng, text, pick(rng, site.entities)) for _ in range(between(rng, 1, 3))]
        return json_dump(site, {k("data"): obj} if chance(rng, 0.5) else obj)

    items = []
    page = between(rng, 1, 40)
    per_page = pick(rng, [10, 20, 24, 25, 50, 100])

    def wrap(items):
        if shape == "bare":
            return items
        if shape == "results":
            return {k("count"): between(rng, len(items), 100000),
                    k("next"): "https://api.%s%s%ss?page=%d" % (site.domain, site.api_prefix, entity[0], page + 1),
                    k("previous"): None if page == 1 else "https://api.%s%s%ss?page=%d" % (site.domain, site.api_prefix, entity[0], page - 1),
                    k("results"): items}
        if shape == "nested":
            return {k("data"): {k(entity[0] + "s"): items, k("total"): len(items)}, k("errors"): []}
        return {k("data"): items,
                k("meta"): {k("page"): page, k("per_page"): per_page, k("total"): between(rng, 1, 20000)},
                k("links"): {k("self"): "%s%ss?page=%d" % (site.api_prefix, entity[0], page),
                             k("next"): "%s%ss?page=%d" % (site.api_prefix, entity[0], page + 1)}}

    size = len(json_dump(site, wrap(items)))
    while size < target:
        record = json_record(site, rng, text, entity)
        items.append(record)
        size += len(json_dump(site, record)) + 2
    return json_dump(site, wrap(items))


GENERATORS = {"html": html_text, "json": json_text, "js": js_text, "css": css_text}


# further training families
#
# The training part also holds a shop built on a grid framework and a news publisher, each with
# templates and name lists of its own. They write the shared language, and family_token_check()
# stops the generator when they bring in a token of the holdout part that the first family did not
# already write, so the word list still never sees the holdout vocabulary.

SHOP_SECTIONS = ["shop", "collections", "brands", "sale", "new-in", "outlet", "gift-cards", "stores"]
SHOP_STEMS = ["shelf", "basket", "colour-chip", "listing", "deal", "facet", "specs", "usp", "shop-finder",
              "mini-basket", "qty", "sale-price", "was-price", "delivery-note", "availability", "brand-bar"]
SHOP_FRAMEWORK = ["row", "container", "col-6", "col-md-4", "col-lg-3", "col-sm-6", "col-12", "col-md-8", "d-flex",
                  "d-none", "d-md-block", "justify-content-between", "align-items-center", "text-muted",
                  "text-right", "mb-3", "mt-2", "py-3", "px-0", "mb-0", "btn", "btn-primary", "btn-outline-secondary",
                  "btn-sm", "btn-block", "badge", "badge-danger", "card", "card-body", "card-img-top",
                  "list-unstyled", "list-inline", "form-control", "form-group", "custom-select", "img-fluid",
                  "float-right", "font-weight-bold", "small", "table", "table-sm", "table-striped"]
SHOP_MODULES = ["basket", "checkout", "gallery", "quickview", "wishlist", "variant-picker", "shop-locator",
                "newsletter", "price-format", "filters"]
SHOP_VERBS = ["add", "remove", "refresh", "recalc", "show", "hide", "apply", "load", "save", "select", "format",
              "toggle"]
SHOP_NOUNS = ["Basket", "Voucher", "Variant", "Wishlist", "Quickview", "Chip", "Stock", "Delivery", "Total",
              "Product", "Depot", "Address", "Filters"]
SHOP_TYPES = ["products", "categories", "brands", "variants", "baskets", "vouchers", "outlets"]
SHOP_FIELDS = ["name", "sku", "price", "compare_at_price", "in_stock", "availability", "rating", "reviews_count",
               "description", "image_url", "brand", "weight_grams", "color", "size", "created_at", "updated_at",
               "slug", "tax_rate", "min_quantity"]
SHOP_COLOURS = ["primary", "secondary", "success", "danger", "warning", "light", "dark"]
SHOP_BREAKPOINTS = [("sm", 576), ("md", 768), ("lg", 992), ("xl", 1200)]

PRESS_SECTIONS = ["latest", "politics", "business", "sport", "culture", "opinion", "science", "travel", "weather"]
PRESS_STEMS = ["report", "author-line", "report-date", "standfirst", "top-report", "report-list", "most-read", "advert",
               "newsletter-box", "section-nav", "edition", "newsflash", "pull-quote", "photo-caption", "tag-list",
               "related", "topbar", "brand-logo", "paywall"]
PRESS_MODULES = ["ads", "consent", "paywall", "newsflash", "liveblog", "share-bar", "comments-count", "video-box",
                 "newsletter", "scores"]
PRESS_VERBS = ["init", "start", "stop", "poll", "refresh", "render", "record", "open", "close", "request", "bind"]
PRESS_NOUNS = ["Newsflash", "Liveblog", "Consent", "Paywall", "Scores", "Gallery", "Share", "Counter", "Advert",
               "Edition", "Report"]
PRESS_FONTS = ['Georgia, "Times New Roman", serif', '"Merriweather", Georgia, serif', "Arial, sans-serif",
               '"Open Sans", Arial, sans-serif']


def family_vocabulary():
    entries = (SHOP_SECTIONS + SHOP_STEMS + SHOP_FRAMEWORK + SHOP_MODULES + SHOP_VERBS + SHOP_NOUNS + SHOP_TYPES +
               SHOP_FIELDS + SHOP_COLOURS + PRESS_SECTIONS + PRESS_STEMS + PRESS_MODULES + PRESS_VERBS +
               PRESS_NOUNS)
    vocabulary = set()
    for entry in entries:
        vocabulary.add(entry.lower())
        vocabulary.update(split_identifier(entry))
    return vocabulary


class FamilySite:
    def __init__(self, lang, seed, sections, stems, modules, verbs, nouns):
        rng = random.Random(seed)
        self.lang = lang
        self.brand = pseudo_word(rng, between(rng, 2, 3)).capitalize()
        self.domain = self.brand.lower() + pick(rng, [".com", ".com", ".net", ".org", ".co.uk", ".de", ".eu"])
        self.quote = '"'
        self.indent = pick(rng, ["  ", "    ", "\t"])
        self.asset_dir = pick(rng, ["/static/", "/assets/", "/media/", "/themes/%s/" % self.brand.lower()])
        self.topic = [lang.word(rng) for _ in range(30)] + [lang.words[between(rng, 100, len(lang.words) - 1)]
                                                            for _ in range(90)]
        self.topic_zipf = Zipf(self.topic, 4.0)
        self.topic_share = 0.1 + 0.2 * rng.random()
        self.sections = pick_some(rng, sections, between(rng, 4, len(sections)))
        self.js_modules = pick_some(rng, modules, between(rng, 5, len(modules))) + [pseudo_word(rng, 2) for _ in range(4)]
        self.stems = pick_some(rng, stems, between(rng, 8, len(stems)))
        self.functions = [pick(rng, verbs) + (pick(rng, nouns) if chance(rng, 0.7) else pick(rng, self.topic).capitalize())
                          for _ in range(between(rng, 15, 35))]
        self.nav = [self.label(rng, between(rng, 1, 2)) for _ in range(between(rng, 4, 8))]
        self.palette = ["#%06x" % rng.getrandbits(24) for _ in range(between(rng, 4, 8))]
        self.minified = 0.2 + 0.6 * rng.random()
        self.json_case = pick(rng, ["snake", "snake", "camel"])
        self.json_indent = pick(rng, [None, None, 2, 4])
        self.classes = []
        self.class_zipf = None

    def label(self, rng, count):
        return " ".join(self.text_word(rng) for _ in range(count)).capitalize()

    def text_word(self, rng):
        if rng.random() < self.topic_share:
            return self.topic_zipf.draw(rng)
        return self.lang.word(rng)

    def class_attr(self, rng, count=None):
        count = count or pick_weighted(rng, [(1, 0.5), (2, 0.3), (3, 0.2)])
        names = []
        for _ in range(count):
            name = self.class_zipf.draw(rng)
            if name not in names:
                names.append(name)
        return " ".join(names)

    def key(self, name):
        return camel(name.split("_")) if self.json_case == "camel" else name

    def dump(self, obj):
        if self.json_indent is None:
            return json.dumps(obj, separators=(",", ":"))
        return json.dumps(obj, indent=self.json_indent)


class FamilyPage:
    def __init__(self, site, rng):
        self.site = site
        self.rng = rng
        self.text = Text(site, rng)
        self.parts = []
        self.size = 0
        self.depth = 0
        self.pretty = not chance(rng, site.minified / 2)

    def line(self, content):
        if self.pretty:
            content = self.site.indent * self.depth + content + "\n"
        self.parts.append(content)
        self.size += len(content)

    def attrs(self, pairs):
        return "".join(" " + name if value is None else ' %s="%s"' % (name, value) for name, value in pairs)

    def open(self, tag, pairs=()):
        self.line("<%s%s>" % (tag, self.attrs(pairs)))
        self.depth += 1

    def close(self, tag):
        self.depth -= 1
        self.line("</%s>" % tag)

    def leaf(self, tag, content, pairs=()):
        self.line("<%s%s>%s</%s>" % (tag, self.attrs(pairs), content, tag))

    def cls(self, count=None):
        return ("class", self.site.class_attr(self.rng, count))

    def result(self):
        return "".join(self.parts)

    def head(self, title, styles, scripts):
        rng, site, text = self.rng, self.site, self.text
        self.line("<!DOCTYPE html>")
        self.open("html", [("lang", "en")])
        self.open("head")
        self.line('<meta charset="utf-8">')
        self.line('<meta name="viewport" content="width=device-width, initial-scale=1">')
        self.leaf("title", "%s | %s" % (title, site.brand))
        self.line('<meta name="description" content="%s">' % text.sentence(6, 16))
        for prop, value in (("og:title", title), ("og:url", "https://www.%s%s" % (site.domain, text.path())),
                            ("og:site_name", site.brand)):
            self.line('<meta property="%s" content="%s">' % (prop, value))
        for _ in range(styles):
            self.line('<link rel="stylesheet" href="%s">' % text.asset("css"))
        for _ in range(scripts):
            self.line('<script src="%s" defer></script>' % text.asset("js"))
        self.close("head")


# shop

class ShopSite(FamilySite):
    def __init__(self, lang, seed):
        super().__init__(lang, seed, SHOP_SECTIONS, SHOP_STEMS, SHOP_MODULES, SHOP_VERBS, SHOP_NOUNS)
        rng = random.Random(seed + 1)
        self.dialect = pick(rng, ["vue", "alpine", "plain"])
        self.currency = pick(rng, [("EUR", "&euro;"), ("GBP", "&pound;"), ("USD", "$"), ("SEK", "kr")])
        self.classes = pick_some(rng, SHOP_FRAMEWORK, between(rng, 20, 35)) + [
            pick(rng, self.stems) + pick(rng, ["", "", "__item", "__title", "__image", "--active", "-wrap"])
            for _ in range(between(rng, 15, 30))]
        self.class_zipf = Zipf(self.classes, 4.0)
        self.types = pick_some(rng, SHOP_TYPES, between(rng, 3, 6))


def shop_price(rng, site, text):
    symbol = site.currency[1]
    return symbol + " " + text.price() if chance(rng, 0.5) else text.price() + " " + symbol


def shop_html(site, rng, target):
    page = FamilyPage(site, rng)
    text = page.text
    fragment = target < 2000 or (target < 4096 and chance(rng, 0.4))
    if not fragment:
        page.head(text.title(), between(rng, 1, 2), between(rng, 1, 3))
        page.open("body", [page.cls()])
        page.open("header", [page.cls()])
        page.line('<a class="%s" href="/"><img src="%s" alt="%s"></a>' % (site.class_attr(rng, 1), text.asset("img"),
                                                                        site.brand))
        page.open("ul", [page.cls()])
        for label in site.nav:
            page.leaf("li", '<a href="/%s/%s">%s</a>' % (pick(rng, site.sections), label.lower().replace(" ", "-"), label))
        page.close("ul")
        page.leaf("a", '<span class="badge badge-danger">%d</span>' % between(rng, 0, 9), [("href", "/basket"), page.cls(1)])
        page.close("header")
        page.open("main", [("id", "content"), page.cls()])
        page.open("ol", [("class", "breadcrumb")])
        for _ in range(between(rng, 2, 4)):
            page.leaf("li", '<a href="%s">%s</a>' % (text.path(), site.label(rng, between(rng, 1, 2))),
                      [("class", "breadcrumb-item")])
        page.close("ol")

    def tile():
        ident = between(rng, 1000, 999999)
        attrs = [page.cls(), ("data-product-id", str(ident))]
        if site.dialect == "vue":
            attrs.append(("v-bind:key", str(ident)))
        page.open("div", attrs)
        page.line('<a href="/%s/%s-%d"><img class="img-fluid" src="%s" alt="%s" loading="lazy"></a>' % (
            pick(rng, site.sections), text.slug(), ident, text.asset("img"), text.title()))
        page.leaf("h3", text.title(), [page.cls(1)])
        price = shop_price(rng, site, text)
        if chance(rng, 0.3):
            price = "<del>%s</del> %s" % (shop_price(rng, site, text), price)
        page.leaf("p", price, [page.cls(1)])
        action = [("type", "submit"), ("class", "btn btn-primary btn-sm")]
        if site.dialect == "vue":
            action.append(("v-on:click.prevent", "add%s(%d)" % (pick(rng, SHOP_NOUNS), ident)))
        elif site.dialect == "alpine":
            action.append(("x-on:click", "adding = true"))
        page.open("form", [("method", "post"), ("action", "/basket/add")])
        page.line('<input type="hidden" name="product_id" value="%d">' % ident)
        page.leaf("button", site.label(rng, 2), action)
        page.close("form")
        page.close("div")

    def grid():
        page.open("div", [("class", "row")] + ([("x-data", "{ adding: false }")] if site.dialect == "alpine" else []))
        for _ in range(between(rng, 2, 8)):
            tile()
        page.close("div")

    def detail():
        page.open("div", [page.cls()])
        page.leaf("h1", text.title(), [page.cls(1)])
        page.leaf("p", shop_price(rng, site, text), [("class", "price")])
        page.open("select", [("class", "custom-select"), ("name", "variant")])
        for _ in range(between(rng, 2, 6)):
            page.leaf("option", "%s - %s" % (text.words(1).capitalize(), shop_price(rng, site, text)),
                      [("value", str(between(rng, 100, 99999)))])
        page.close("select")
        page.line('<input class="form-control" type="number" name="quantity" value="1" min="1" max="%d">' % between(rng, 5, 99))
        page.open("table", [("class", "table table-sm")])
        for _ in range(between(rng, 3, 9)):
            page.line("<tr><th>%s</th><td>%s</td></tr>" % (text.words(between(rng, 1, 2)).capitalize(),
                                                           pick(rng, [text.words(between(rng, 1, 3)), "%d g" % between(rng, 10, 5000),
                                                                      "%d x %d cm" % (between(rng, 5, 200), between(rng, 5, 200))])))
        page.close("table")
        for _ in range(between(rng, 1, 3)):
            page.leaf("p", text.inline_text(between(rng, 1, 4)))
        page.leaf("p", text.sentence(4, 10), [("class", "delivery-note")])
        page.close("div")

    def basket():
        page.open("ul", [("class", "list-unstyled")])
        for _ in range(between(rng, 1, 6)):
            page.line('<li class="%s"><span>%s</span> <span>%d &times; %s</span> <a href="/basket/remove/%d">%s</a></li>' % (
                site.class_attr(rng, 1), text.title(), between(rng, 1, 4), shop_price(rng, site, text),
                between(rng, 1000, 999999), text.words(1).capitalize()))
        page.close("ul")
        page.leaf("p", "%s: <strong>%s</strong>" % (text.words(1).capitalize(), shop_price(rng, site, text)), [page.cls(1)])

    while page.size < target - (0 if fragment else 600):
        pick_weighted(rng, [(grid, 0.45), (detail, 0.3), (basket, 0.25)])()
    if not fragment:
        page.close("main")
        page.open("footer", [page.cls()])
        page.leaf("p", "&copy; %d %s. %s" % (between(rng, 2018, 2026), site.brand, text.sentence(3, 8)))
        page.open("ul", [("class", "list-inline")])
        for method in pick_some(rng, ["Visa", "Mastercard", "PayPal", "Klarna", "iDEAL", "Apple Pay"], between(rng, 2, 5)):
            page.leaf("li", method, [("class", "list-inline-item")])
        page.close("ul")
        page.close("footer")
        page.close("body")
        page.close("html")
    return page.result()


def shop_js(site, rng, target):
    text = Text(site, rng)
    out = []
    size = 0

    def emit(line):
        nonlocal size
        out.append(line + "\n")
        size += len(line) + 1

    def local():
        return pick(rng, ["item", "data", "res", "entry", "total", "qty", "id", "el", "form", "basket"])

    emit('"use strict";')
    emit("")
    for module in pick_some(rng, site.js_modules, between(rng, 1, 4)):
        emit('var _%s = require("./%s");' % (camel(module.split("-")), module))
    emit("")
    while size < target:
        form = between(rng, 0, 3)
        name = pick(rng, site.functions)
        if form == 0:
            emit("function %s(%s) {" % (name, ", ".join(pick_some(rng, ["id", "qty", "options", "el", "done"], between(rng, 0, 3)))))
            emit('  return fetch("/api/%s/" + %s, {' % (pick(rng, site.types), local()))
            emit('    method: "%s",' % pick(rng, ["POST", "GET", "PATCH", "DELETE"]))
            emit('    headers: { "Content-Type": "application/json", "X-Requested-With": "XMLHttpRequest" },')
            emit("    body: JSON.stringify({ %s: %s, quantity: qty })" % (pick(rng, ["id", "sku", "variant"]), local()))
            emit("  }).then(function (res) {")
            emit("    if (!res.ok) throw new Error(%s);" % json.dumps(text.sentence(2, 6)))
            emit("    return res.json();")
            emit("  }).then(function (%s) {" % local())
            for _ in range(between(rng, 1, 4)):
                emit("    %s(%s);" % (pick(rng, site.functions), local()))
            emit("  }).catch(function (err) {")
            emit("    console.error(err);")
            emit("  });")
            emit("}")
        elif form == 1:
            emit("new Vue({")
            emit('  el: "#%s",' % pick(rng, site.js_modules))
            emit("  data: function () {")
            emit("    return { %s };" % ", ".join("%s: %s" % (camel(text.words(between(rng, 1, 2)).split(" ")),
                                                             pick(rng, ["[]", "false", "0", "null", '""']))
                                                  for _ in range(between(rng, 1, 5))))
            emit("  },")
            emit("  computed: {")
            emit("    total: function () {")
            emit("      return this.items.reduce(function (sum, item) { return sum + item.price * item.quantity; }, 0);")
            emit("    }")
            emit("  },")
            emit("  methods: {")
            for _ in range(between(rng, 1, 4)):
                emit("    %s: function (%s) {" % (pick(rng, site.functions), local()))
                emit("      this.%s = %s;" % (pick(rng, ["loading", "items", "open", "error"]), local()))
                emit("    },")
            emit("  }")
            emit("});")
        elif form == 2:
            nodes = local()
            emit("module.exports.%s = function (%s) {" % (name, local()))
            emit("  var %s = document.querySelectorAll(%s);" % (nodes, json.dumps("[data-%s]" % pick(rng, site.js_modules))))
            emit("  [].forEach.call(%s, function (node) {" % nodes)
            emit('    var cents = parseInt(node.getAttribute("data-price"), 10);')
            emit('    node.textContent = (cents / 100).toFixed(2).replace(".", %s) + %s;' % (
                json.dumps(pick(rng, [",", "."])), json.dumps(" " + site.currency[0])))
            emit("  });")
            emit("};")
        else:
            emit("// %s" % text.sentence(3, 9).lower())
            emit("var %s = {" % pick(rng, ["settings", "defaults", "strings", "endpoints"]))
            for _ in range(between(rng, 2, 8)):
                emit("  %s: %s," % (camel(text.words(between(rng, 1, 2)).split(" ")),
                                    json.dumps(pick(rng, [text.sentence(2, 6), "/api/%s" % pick(rng, site.types),
                                                          between(rng, 0, 5000)]))))
            emit("};")
        emit("")
    source = "".join(out)
    return minify_js(source) if chance(rng, site.minified) else source


def shop_css(site, rng, target):
    packed = chance(rng, site.minified)
    out = []
    size = 0

    def rule(selector, body, indent=""):
        nonlocal size
        if packed:
            text = "%s{%s}" % (selector.replace(", ", ","), ";".join("%s:%s" % (p, v) for p, v in body))
        else:
            text = "%s%s {\n%s%s}\n" % (indent, selector, "".join("%s  %s: %s;\n" % (indent, p, v) for p, v in body), indent)
        out.append(text)
        size += len(text)

    colour = lambda: pick(rng, site.palette + ["#fff", "#212529", "#6c757d", "#dee2e6", "transparent"])
    while size < target:
        form = between(rng, 0, 4)
        if form == 0:
            name = pick(rng, SHOP_COLOURS)
            value = colour()
            rule(".btn-%s" % name, [("color", "#fff"), ("background-color", value), ("border-color", value)])
            rule(".btn-%s:hover" % name, [("color", "#fff"), ("background-color", colour()), ("border-color", colour())])
            rule(".btn-%s:not(:disabled):not(.disabled):active" % name, [("background-color", colour())])
        elif form == 1:
            point, width = pick(rng, SHOP_BREAKPOINTS)
            out.append("@media (min-width: %dpx) {\n" % width if not packed else "@media (min-width:%dpx){" % width)
            for n in pick_some(rng, range(1, 13), between(rng, 1, 4)):
                share = "%.6f%%" % (100.0 * n / 12) if n % 12 else "100%"
                share = share.replace(".000000", "")
                rule(".col-%s-%d" % (point, n), [("-ms-flex", "0 0 " + share), ("flex", "0 0 " + share),
                                                  ("max-width", share)], "" if packed else "  ")
            out.append("}\n" if not packed else "}")
        elif form == 2:
            side = pick(rng, ["", "t", "b", "l", "r", "x", "y"])
            step = between(rng, 0, 5)
            value = ["0", ".25rem", ".5rem", "1rem", "1.5rem", "3rem"][step]
            prop = pick(rng, ["margin", "padding"])
            sides = {"": [""], "t": ["-top"], "b": ["-bottom"], "l": ["-left"], "r": ["-right"],
                     "x": ["-left", "-right"], "y": ["-top", "-bottom"]}[side]
            rule(".%s%s-%d" % (prop[0], side, step), [(prop + s, value + " !important") for s in sides])
        elif form == 3:
            stem = "." + pick(rng, site.stems)
            body = [(pick(rng, ["display", "position", "font-size", "color", "border", "padding", "margin-bottom",
                                "text-decoration", "font-weight", "width", "-webkit-box-flex", "border-radius"]),
                     pick(rng, ["block", "relative", ".875rem", colour(), "1px solid %s" % colour(), ".5rem 1rem",
                                "1rem", "line-through", "700", "100%", "1", ".25rem"])) for _ in range(between(rng, 2, 7))]
            rule(stem + pick(rng, ["", "", " > li", ":hover", "__item", " .badge"]), body)
        else:
            rule(pick(rng, [".card", ".card-body", ".table", ".form-control", ".badge", ".list-inline-item"]),
                 [("border", "1px solid %s" % colour()), ("border-radius", pick(rng, [".25rem", ".2rem", "50rem"])),
                  ("padding", pick(rng, [".375rem .75rem", "1.25rem", ".25em .4em"]))])
    out.append("/*# sourceMappingURL=%s.css.map */\n" % pick(rng, site.js_modules))
    return "".join(out)


def shop_json(site, rng, target):
    text = Text(site, rng)
    k = site.key
    if target < 400:
        shape = pick(rng, ["errors", "basket"])
    else:
        shape = pick(rng, ["collection", "collection", "collection", "basket", "stores"])
    if shape == "errors":
        return site.dump({k("errors"): [{k("status"): str(pick(rng, [400, 404, 409, 422])), k("title"): text.sentence(2, 5),
                                         k("detail"): text.sentence(3, 10),
                                         k("pointer"): "/data/attributes/%s" % pick(rng, SHOP_FIELDS)}]})

    def resource(kind):
        ident = str(between(rng, 1, 999999))
        attributes = {}
        for field in pick_some(rng, SHOP_FIELDS, between(rng, 4, 10)):
            attributes[k(field)] = {"price": lambda: between(rng, 100, 99999), "in_stock": lambda: chance(rng, 0.7),
                                    "rating": lambda: round(1 + 4 * rng.random(), 1),
                                    "created_at": text.iso_time, "updated_at": text.iso_time,
                                    "image_url": lambda: "https://cdn.%s%s" % (site.domain, text.asset("img")),
                                    "description": lambda: text.sentence(5, 16)}.get(
                field, lambda: text.title() if chance(rng, 0.5) else between(rng, 0, 5000))()
        return {k("type"): kind, k("id"): ident, k("attributes"): attributes,
                k("relationships"): {k(pick(rng, ["category", "brand", "variants"])): {
                    k("data"): {k("type"): pick(rng, site.types), k("id"): str(between(rng, 1, 9999))}}},
                k("links"): {k("self"): "https://www.%s/api/%s/%s" % (site.domain, kind, ident)}}

    if shape == "basket":
        lines = []
        obj = {k("basket"): {k("id"): "%024x" % rng.getrandbits(96), k("currency"): site.currency[0], k("line_items"): lines}}
        while len(site.dump(obj)) < target:
            lines.append({k("sku"): "%s-%05d" % (site.brand[:3].upper(), between(rng, 0, 99999)), k("name"): text.title(),
                          k("quantity"): between(rng, 1, 5), k("price_each"): between(rng, 100, 99999)})
        obj[k("basket")][k("subtotal")] = sum(line[k("price_each")] * line[k("quantity")] for line in lines)
        return site.dump(obj)
    if shape == "stores":
        features = []
        obj = {"type": "FeatureCollection", "features": features}
        while len(site.dump(obj)) < target:
            features.append({"type": "Feature", "geometry": {"type": "Point", "coordinates": [
                round(-10 + 30 * rng.random(), 5), round(40 + 20 * rng.random(), 5)]},
                "properties": {k("name"): "%s %s" % (site.brand, site.lang.names.draw(rng)),
                               k("opening_hours"): "Mo-Fr %02d:00-%02d:00" % (between(rng, 7, 10), between(rng, 17, 21)),
                               k("phone"): "+%d %d %d" % (between(rng, 1, 49), between(rng, 100, 999), between(rng, 10000, 99999))}})
        return site.dump(obj)
    kind = pick(rng, site.types)
    data = []
    included = []
    page = between(rng, 1, 30)
    obj = {k("data"): data, k("included"): included, k("meta"): {k("total_count"): between(rng, 1, 9999)},
           k("links"): {k("self"): "/api/%s?page[number]=%d" % (kind, page), k("next"): "/api/%s?page[number]=%d" % (kind, page + 1)}}
    while len(site.dump(obj)) < target:
        (data if chance(rng, 0.75) else included).append(resource(kind if chance(rng, 0.75) else pick(rng, site.types)))
    return site.dump(obj)


SHOP_GENERATORS = {"html": shop_html, "json": shop_json, "js": shop_js, "css": shop_css}


# news publisher

class PressSite(FamilySite):
    def __init__(self, lang, seed):
        super().__init__(lang, seed, PRESS_SECTIONS, PRESS_STEMS, PRESS_MODULES, PRESS_VERBS, PRESS_NOUNS)
        rng = random.Random(seed + 1)
        self.classes = [pick(rng, self.stems) + pick(rng, ["", "", "", "__title", "__meta", "__link", "--wide", "--small"])
                        for _ in range(between(rng, 25, 50))]
        self.class_zipf = Zipf(self.classes, 3.0)
        self.font = pick(rng, PRESS_FONTS)
        self.ad_unit = "/%d/%s" % (between(rng, 1000, 99999999), self.brand.lower())


def press_html(site, rng, target):
    page = FamilyPage(site, rng)
    text = page.text
    fragment = target < 1500 or (target < 4096 and chance(rng, 0.4))
    if not fragment:
        page.head(text.title(), 1, between(rng, 0, 2))
        page.open("body", [page.cls()])
        page.open("div", [page.cls()])
        y, mo, d, _, _, _ = text.date()
        page.leaf("span", "%02d.%02d.%04d" % (d, mo, y))
        page.leaf("a", site.label(rng, 2), [("href", "/newsletter")])
        page.close("div")
        page.open("nav", [page.cls()])
        page.open("ul")
        for section in site.sections:
            page.leaf("li", '<a href="/%s/">%s</a>' % (section, section.capitalize()))
        page.close("ul")
        page.close("nav")

    def story():
        page.open("article", [page.cls()])
        page.leaf("h2", '<a href="%s">%s</a>' % (text.path(), text.title()), [page.cls(1)])
        page.leaf("p", text.sentence(8, 22), [page.cls(1)])
        y, mo, d, h, mi, _ = text.date()
        page.leaf("p", 'By <a rel="author" href="/authors/%s">%s</a>, <time datetime="%04d-%02d-%02dT%02d:%02d">%02d:%02d</time>' % (
            text.slug(2), text.person(), y, mo, d, h, mi, h, mi), [page.cls(1)])
        for _ in range(between(rng, 1, 6)):
            page.leaf("p", text.inline_text(between(rng, 1, 5)))
            if chance(rng, 0.2):
                page.leaf("h3", text.title())
        page.close("article")

    def story_list():
        page.open("ul", [page.cls()])
        for _ in range(between(rng, 3, 10)):
            page.leaf("li", '<a href="%s">%s</a> <span class="%s">%d</span>' % (
                text.path(), text.title(), site.class_attr(rng, 1), between(rng, 1, 900)))
        page.close("ul")

    def ad():
        slot = "div-gpt-ad-%d-%d" % (between(rng, 10 ** 12, 10 ** 13 - 1), between(rng, 0, 9))
        page.open("div", [("class", "advert"), ("id", slot), ("data-ad-target", site.ad_unit + "/" + pick(rng, site.sections))])
        page.line("<script>googletag.cmd.push(function() { googletag.display(%s); });</script>" % json.dumps(slot))
        page.close("div")

    def newsletter():
        page.open("form", [("action", "/newsletter/subscribe"), ("method", "post"), page.cls()])
        page.leaf("h3", text.title())
        page.line('<label for="email">%s</label>' % text.words(1).capitalize())
        page.line('<input type="email" id="email" name="email" required>')
        page.line('<button type="submit">%s</button>' % site.label(rng, 1))
        page.close("form")

    def scores():
        page.open("table", [page.cls()])
        page.line("<caption>%s</caption>" % text.title())
        for _ in range(between(rng, 3, 12)):
            page.line("<tr><td>%s</td><td>%d</td><td>%d</td><td>%d</td></tr>" % (
                site.lang.names.draw(rng), between(rng, 0, 38), between(rng, 0, 30), between(rng, 0, 90)))
        page.close("table")

    while page.size < target - (0 if fragment else 500):
        pick_weighted(rng, [(story, 0.5), (story_list, 0.2), (ad, 0.1), (newsletter, 0.08), (scores, 0.12)])()
    if not fragment:
        page.open("footer", [page.cls()])
        page.leaf("p", "&copy; %d %s. %s" % (between(rng, 2015, 2026), site.brand, text.sentence(4, 10)))
        page.close("footer")
        page.close("body")
        page.close("html")
    return page.result()


def press_js(site, rng, target):
    text = Text(site, rng)
    out = []
    size = 0

    def emit(line):
        nonlocal size
        out.append(line + "\n")
        size += len(line) + 1

    emit("window.dataLayer = window.dataLayer || [];")
    emit("(function (w, d) {")
    emit("  'use strict';")
    while size < target:
        noun = pick(rng, PRESS_NOUNS)
        form = between(rng, 0, 3)
        if form == 0:
            emit("  w.%s = function (el, options) {" % noun)
            emit("    var timer = null;")
            emit("    var settings = options || {};")
            emit("    var self = {")
            for _ in range(between(rng, 1, 4)):
                emit("      %s: function () {" % pick(rng, PRESS_VERBS))
                emit("        timer = w.setTimeout(function () { self.%s(); }, settings.interval || %d);" % (
                    pick(rng, PRESS_VERBS), pick(rng, [500, 1000, 15000, 30000, 60000])))
                emit("      },")
            emit("      el: el")
            emit("    };")
            emit("    return self;")
            emit("  };")
        elif form == 1:
            emit("  dataLayer.push({")
            emit("    event: %s," % json.dumps(pick(rng, ["pageview", "article_view", "scroll_depth", "share", "subscribe"])))
            emit("    section: %s," % json.dumps(pick(rng, site.sections)))
            emit("    author: %s," % json.dumps(text.person()))
            emit("    wordCount: %d" % between(rng, 80, 3000))
            emit("  });")
        elif form == 2:
            emit("  d.addEventListener('DOMContentLoaded', function () {")
            emit("    var nodes = d.querySelectorAll('.%s');" % pick(rng, site.stems))
            emit("    for (var i = 0; i < nodes.length; i++) {")
            emit("      w.%s(nodes[i], { interval: %d, label: %s }).%s();" % (
                noun, between(rng, 5, 120) * 1000, json.dumps(text.words(between(rng, 1, 3))), pick(rng, PRESS_VERBS)))
            emit("    }")
            emit("  });")
        else:
            emit("  // %s" % text.sentence(3, 10).lower())
            emit("  function %s(url, done) {" % pick(rng, site.functions))
            emit("    var xhr = new XMLHttpRequest();")
            emit("    xhr.open('GET', url + '?t=' + Date.now(), true);")
            emit("    xhr.onload = function () { if (xhr.status === 200) done(JSON.parse(xhr.responseText)); };")
            emit("    xhr.send();")
            emit("  }")
    emit("})(window, document);")
    source = "".join(out)
    return minify_js(source) if chance(rng, site.minified) else source


def press_css(site, rng, target):
    packed = chance(rng, site.minified)
    out = []
    size = 0

    def rule(selector, body):
        nonlocal size
        if packed:
            text = "%s{%s}" % (selector.replace(", ", ","), ";".join("%s:%s" % (p, v) for p, v in body))
        else:
            text = "%s {\n%s}\n\n" % (selector, "".join("  %s: %s;\n" % (p, v) for p, v in body))
        out.append(text)
        size += len(text)

    if chance(rng, 0.4):
        out.append('@import url("https://fonts.%s/css?family=%s:400,700");\n' % (site.domain, site.brand))
    rule("body", [("font", "16px/1.6 " + site.font), ("color", pick(rng, site.palette)), ("margin", "0")])
    while size < target:
        form = between(rng, 0, 4)
        stem = "." + pick(rng, site.stems)
        if form == 0:
            rule("h%d, .h%d" % ((between(rng, 1, 4),) * 2), [("font-size", pick(rng, ["2.5em", "2em", "1.5em", "1.25em", "32px", "24px"])),
                                                              ("line-height", pick(rng, ["1.1", "1.2", "1.3"])),
                                                              ("margin", "0 0 .5em")])
        elif form == 1:
            rule(stem + pick(rng, [" p", " a", " a:hover", "__title", "__meta", ":after"]),
                 [(pick(rng, ["color", "font-size", "margin", "float", "width", "text-decoration", "border-bottom"]),
                   pick(rng, site.palette + ["left", "right", "none", "33.3333%", "1em", "0 0 1.5em", "1px solid #ddd"]))
                  for _ in range(between(rng, 1, 6))])
        elif form == 2:
            rule(stem + ":after", [("content", '""'), ("display", "block"), ("height", "0")])
        elif form == 3:
            out.append("@media print {\n" if not packed else "@media print{")
            rule(", ".join("." + s for s in pick_some(rng, site.stems, between(rng, 1, 4))), [("display", "none !important")])
            out.append("}\n" if not packed else "}")
        else:
            width = pick(rng, [480, 640, 768, 980])
            out.append("@media (max-width: %dpx) {\n" % width if not packed else "@media (max-width:%dpx){" % width)
            rule(stem, [("float", "none"), ("width", "auto"), ("padding", "0 %dpx" % between(rng, 8, 20))])
            out.append("}\n" if not packed else "}")
    return "".join(out)


def press_json(site, rng, target):
    text = Text(site, rng)
    k = site.key
    if target < 400:
        shape = pick(rng, ["rpc", "oembed"])
    else:
        shape = pick(rng, ["feed", "feed", "feed", "rpc", "oembed"])
    if shape == "oembed":
        width = pick(rng, [480, 560, 640, 720])
        return site.dump({"type": "rich", "version": "1.0", "title": text.title(), "author_name": text.person(),
                          "provider_name": site.brand, "provider_url": "https://www.%s/" % site.domain,
                          "width": width, "height": width * 9 // 16,
                          "html": '<div class="video" data-src="https://www.%s/video/%d" data-width="%d" data-height="%d"></div>' % (
                              site.domain, between(rng, 1, 999999), width, width * 9 // 16)})
    if shape == "rpc":
        items = []
        obj = {"jsonrpc": "2.0", "id": between(rng, 1, 99999), "result": {k("reports"): items}}
        while len(site.dump(obj)) < target:
            items.append({k("id"): between(rng, 1, 9999999), k("title"): text.title(), k("section"): pick(rng, site.sections),
                          k("comment_count"): between(rng, 0, 900)})
            if len(items) > 1 and target < 400:
                break
        return site.dump(obj)
    items = []
    obj = {"version": "https://jsonfeed.org/version/1.1", "title": site.brand, "home_page_url": "https://www.%s/" % site.domain,
           "feed_url": "https://www.%s/feed.json" % site.domain, "items": items}
    while len(site.dump(obj)) < target:
        url = "https://www.%s%s" % (site.domain, text.path())
        item = {"id": url, "url": url, "title": text.title(), "summary": text.sentence(8, 20),
                "date_published": text.iso_time(), "authors": [{"name": text.person()}],
                "tags": [site.text_word(rng) for _ in range(between(rng, 0, 4))]}
        if chance(rng, 0.5):
            item["content_html"] = "<p>%s</p>" % text.inline_text(between(rng, 1, 4))
        items.append(item)
    return site.dump(obj)


PRESS_GENERATORS = {"html": press_html, "json": press_json, "js": press_js, "css": press_css}

TRAIN_FAMILIES = [
    ("first", PARTS["train"], Site, GENERATORS),
    ("shop", {"site_seed": 1100, "sites": 14, "response_seed": 110000, "small": 700, "medium": 300, "large": 8},
     ShopSite, SHOP_GENERATORS),
    ("press", {"site_seed": 1200, "sites": 14, "response_seed": 120000, "small": 700, "medium": 300, "large": 8},
     PressSite, PRESS_GENERATORS),
]


# holdout part
#
# The holdout sites are written by their own templates and vocabulary, so that the word list, which
# is built from the training part, is measured on markup, scripts, style sheets and API replies it
# has never seen. Running text still draws on the shared language, and standard names (elements,
# attributes, properties, DOM calls) are those of the web platform. holdout_vocabulary_check()
# stops the generator when an identifier list of the holdout meets the training vocabulary.

HOLDOUT_ONSETS = ["", "", "j", "v", "z", "x", "q", "kr", "zv", "ts", "dj", "kh", "gv", "mb", "nd", "ny",
                  "ph", "rh", "vr", "zl", "tl", "hy", "k", "m", "n", "r", "t", "l", "s", "d"]
HOLDOUT_NUCLEI = ["aa", "ae", "oe", "uy", "aw", "ow", "ii", "uu", "ya", "yo", "a", "o", "u", "e", "i"]
HOLDOUT_CODAS = ["", "", "", "q", "kh", "x", "z", "zz", "v", "tz", "rr", "ll", "nn", "j", "sk", "dh"]


def holdout_word(rng, syllables):
    parts = []
    for i in range(syllables):
        parts.append(pick(rng, HOLDOUT_ONSETS))
        parts.append(pick(rng, HOLDOUT_NUCLEI))
        if i == syllables - 1 or chance(rng, 0.3):
            parts.append(pick(rng, HOLDOUT_CODAS))
    word = "".join(parts)
    if len(word) < 3:
        word += pick(rng, HOLDOUT_CODAS[3:])
    return word


class Lexicon:
    def __init__(self, seed, taken):
        rng = random.Random(seed)
        words = []
        seen = set(taken)
        while len(words) < 1500:
            word = holdout_word(rng, pick_weighted(rng, [(1, 0.3), (2, 0.5), (3, 0.2)]))
            if word not in seen and len(word) <= 13:
                seen.add(word)
                words.append(word)
        self.words = words
        names = []
        while len(names) < 400:
            name = holdout_word(rng, pick_weighted(rng, [(1, 0.4), (2, 0.5), (3, 0.1)]))
            if name not in seen:
                seen.add(name)
                names.append(name.capitalize())
        self.names = Zipf(names, 6.0)


HOLDOUT_LEXICON_SEED = 11
HOLDOUT = {"site_seed": 5000, "sites": 14, "response_seed": 500000, "small": 700, "medium": 300, "large": 8}

# identifier vocabulary, kept apart from the training lists
HOLDOUT_STEMS = ["shell", "bezel", "region", "stack", "cluster", "tile", "rail", "strip", "pane", "drawer",
                 "folio", "nub", "pill", "toast", "crumb", "masthead", "gutter", "well", "slab", "deck",
                 "tray", "dock", "ribbon", "lozenge", "marquee", "spotlight", "teaser", "kicker", "byline",
                 "dateline", "lede", "blurb", "glyph", "swatch", "stepper", "gauge", "ticker", "chart",
                 "legend", "axis", "timeline", "leaf", "branch", "thread", "reply", "callout", "tease",
                 "module", "surface", "canvas", "viewport", "lockup", "emblem", "tagline", "strapline",
                 "promo", "offer", "plan", "tier", "perk", "spec", "gallery-strip", "lightbox", "reel",
                 "story", "feed", "digest", "bulletin", "roster", "agenda", "slot", "venue", "seat"]
HOLDOUT_PARTS = ["root", "headline", "copy", "visual", "actions", "aside", "trail", "lead", "figure-wrap",
                 "grip", "groove", "thumbwheel", "knob", "face", "edge", "corner", "fore", "aft", "inset",
                 "backdrop", "scrim", "sash", "plate", "caret"]
HOLDOUT_STATES = ["is-current", "is-busy", "is-pinned", "is-stale", "is-expanded", "is-collapsed",
                  "is-muted", "has-error", "has-focus", "is-sticky", "is-ready", "is-loading"]
HOLDOUT_VERBS = ["mount", "unmount", "hydrate", "observe", "emit", "dispatchAction", "subscribe", "resolve",
                 "reject", "compose", "memoize", "debounce", "throttle", "schedule", "enqueue", "flush",
                 "measure", "patch", "diff", "serialize", "restore", "persist", "prefetch", "paginate",
                 "hydrateInto", "attach", "detach", "register", "announce", "reveal", "collapse", "expand"]
HOLDOUT_NOUNS = ["Gizmo", "Surface", "Drawer", "Folio", "Toast", "Ticker", "Timeline", "Roster", "Agenda",
                 "Digest", "Bulletin", "Feed", "Reel", "Lightbox", "Stepper", "Gauge", "Legend", "Slot",
                 "Venue", "Seat", "Plan", "Tier", "Perk", "Offer", "Store", "Reducer", "Effect", "Signal",
                 "Channel", "Observer", "Queue", "Cache", "Ledger", "Bookmark", "Snapshot", "Dialect"]
HOLDOUT_LOCALS = ["c", "g", "l", "m", "o", "q", "r", "u", "v",
                  "ctx", "payload", "wip", "nextState", "prev", "rec", "recs", "observer", "signal",
                  "slotEl", "host", "root", "pos", "piece", "batch", "ledger", "snap", "tick", "rafId",
                  "abort", "controller", "deferred", "queue", "cache", "hit", "miss", "delta", "frameNo"]
HOLDOUT_DIRS = ["/_app/immutable/", "/cdn-cgi/", "/bundles/", "/uploads/", "/r2/", "/_hx/", "/files/"]
HOLDOUT_KEYS = ["uid", "handleName", "headline", "kicker", "lede", "permalink", "coverArt", "portrait", "heroShot",
                "posted", "edited", "epoch_ms", "tz", "locale_tag", "tier", "perks", "seats_left", "venue",
                "begins", "ends", "room", "speakers", "lane", "level", "svc", "msg", "trace", "spanref",
                "metric", "unit", "points", "range", "from_ts", "to_ts", "flags", "on", "cohort", "rollout",
                "revision", "posToken", "edges", "vertex", "pageInfo", "hasMore", "endCursor", "__typename",
                "subject", "reactions", "poster", "when", "body_md", "thread", "participants", "posts", "labels",
                "geo", "lat_deg", "lon_deg", "precision", "checksum", "etag", "ttl", "stale", "hits",
                "misses", "ledger", "debit", "credit", "balance", "memo", "payee", "iban_tail", "cleared",
                "plan", "price_minor", "minor_units", "cadence", "trial_days", "seat_count", "owner_uid",
                "outcome", "took_ms", "shard", "replica", "score_raw", "highlight", "snippet", "facets",
                "bucket", "doc_count", "aggregations", "ok", "slots"]
HOLDOUT_ENUMS = ["queued", "running", "paused", "finished", "failed_soft", "failed_hard", "warm", "cold",
                 "stale", "fresh", "debug", "info", "caution", "fatal", "trace", "bronze", "silver", "gold",
                 "platinum", "monthly", "yearly", "weekly"]
HOLDOUT_TLDS = [".dev", ".xyz", ".site", ".studio", ".wiki", ".news", ".tech", ".fm"]

# standard names of the web platform that the holdout templates use
HOLDOUT_CSS_PROPS = ["inset", "inset-inline-start", "inset-block-end", "margin-inline", "margin-block",
                     "padding-inline", "padding-block", "aspect-ratio", "grid-template-areas", "grid-area",
                     "place-items", "place-content", "column-gap", "row-gap", "block-size", "inline-size",
                     "max-inline-size", "min-block-size", "scroll-snap-type", "scroll-snap-align",
                     "scroll-margin-top", "accent-color", "caret-color", "text-wrap", "hyphens",
                     "font-variant-numeric", "font-feature-settings", "backdrop-filter", "mask-image",
                     "clip-path", "isolation", "mix-blend-mode", "contain", "container-type",
                     "content-visibility", "will-change", "touch-action", "overscroll-behavior",
                     "border-start-start-radius", "outline-offset", "text-underline-offset",
                     "text-decoration-thickness", "translate", "rotate", "scale", "color", "display", "gap"]
HOLDOUT_CSS_DISPLAY = ["grid", "contents", "flow-root", "inline-grid", "flex"]
HOLDOUT_PSEUDO = [":is(:hover, :focus-within)", ":where(.%s)", ":has(> img)", ":focus-within",
                  ":nth-of-type(odd)", ":placeholder-shown", ":checked + label", "::marker", "::selection",
                  "::placeholder", ":empty", ":target", ":only-child", ":not([hidden])"]
HOLDOUT_AT_RULES = ["@supports (display: grid)", "@supports not (aspect-ratio: 1)", "@container (min-width: 28em)",
                    "@container card (inline-size > 40rem)", "@media (hover: hover) and (pointer: fine)",
                    "@media (orientation: landscape)", "@media (min-resolution: 2dppx)", "@media (width >= 60em)"]
HOLDOUT_EVENTS = ["pointerdown", "pointerup", "visibilitychange", "popstate", "hashchange", "transitionend",
                  "animationend", "beforeunload", "pageshow", "wheel", "focusin", "focusout", "toggle",
                  "message", "storage", "online", "offline"]
HOLDOUT_DOM = ["customElements.define", "structuredClone", "queueMicrotask", "performance.now",
               "new IntersectionObserver", "new ResizeObserver", "new MutationObserver", "new AbortController",
               "new URLSearchParams", "new Intl.NumberFormat", "new Intl.DateTimeFormat", "Object.freeze",
               "Object.entries", "Object.fromEntries", "Array.from", "Reflect.ownKeys", "Symbol.for",
               "crypto.randomUUID", "navigator.sendBeacon", "matchMedia", "requestIdleCallback",
               "document.startViewTransition", "import.meta.url", "globalThis", "new Map", "new WeakMap",
               "new Set", "Number.isFinite", "String.raw", "Promise.allSettled", "Promise.race"]
HOLDOUT_MEMBERS = ["observe", "disconnect", "unobserve", "attachShadow", "shadowRoot", "adoptedStyleSheets",
                   "replaceChildren", "toggleAttribute", "matches", "animate", "isIntersecting",
                   "contentRect", "signal", "aborted", "entries", "format", "formatToParts", "has", "delete",
                   "clear", "size", "at", "flatMap", "some", "every", "padStart", "localeCompare", "append",
                   "prepend", "after", "before", "cloneNode", "content", "assignedElements", "showModal",
                   "requestSubmit", "reportValidity", "dataset", "ariaExpanded", "inert", "hidden"]
HOLDOUT_ELEMENTS = ["details", "summary", "dialog", "template", "slot", "picture", "source", "meter", "progress",
                    "output", "dl", "dt", "dd", "address", "blockquote", "cite", "kbd", "samp", "var", "pre",
                    "svg", "path", "symbol", "use", "iframe", "noscript", "search", "hgroup", "data", "ins",
                    "del", "sup", "sub", "time", "aside", "section", "header", "footer", "nav", "main", "div",
                    "span", "a", "p", "img", "button", "h2", "h3", "ul", "ol", "li", "code", "em", "strong",
                    "figure", "figcaption", "label", "input", "select", "option", "form", "table", "tr", "td",
                    "th", "article", "small", "b", "i", "mark", "abbr", "link", "meta", "script", "style",
                    "title", "head", "body", "html", "base", "h1", "h4", "thead", "tbody"]
HOLDOUT_ATTRIBUTES = ["itemscope", "itemtype", "itemprop", "hx-get", "hx-target", "hx-swap", "hx-trigger",
                      "data-state", "data-part", "data-scope", "data-track", "data-variant", "popover",
                      "popovertarget", "inert", "open", "srcset", "sizes", "media", "decoding", "fetchpriority",
                      "crossorigin", "integrity", "referrerpolicy", "nonce", "slot", "part", "is", "dir",
                      "translate", "enterkeyhint", "inputmode", "aria-labelledby", "aria-describedby",
                      "aria-controls", "aria-expanded", "aria-current", "aria-live", "aria-hidden",
                      "aria-label", "role", "tabindex", "hreflang", "as", "rel", "href", "src", "alt", "id",
                      "class", "type", "name", "value", "content", "lang", "charset", "width", "height",
                      "datetime", "loading", "title", "for", "method", "action", "viewBox", "d", "fill",
                      "xmlns", "min", "max", "low", "high", "optimum", "cite", "allow", "sandbox"]


def split_identifier(entry):
    return [t.lower() for t in re.findall("[A-Z]+(?![a-z])|[A-Z\u00c0-\u00de]?[a-z\u00df-\u00ff]+|[0-9]+", entry)]


def training_vocabulary(lang):
    entries = (CLASS_STEMS + CLASS_MODIFIERS + CLASS_ELEMENTS + UTILITY_CLASSES + JS_VERBS + JS_NOUNS +
               JS_LOCALS + JS_METHODS + JS_PROPS + JS_EVENTS + JS_DOM + list(JSON_FIELDS) + JSON_STATUSES +
               JSON_ROLES + JSON_PERMISSIONS + JSON_CURRENCIES + JSON_LOCALES + JSON_ZONES + ASSET_DIRS + TLDS +
               HTML_TEXT_TAGS + INPUT_TYPES + CSS_LENGTH_PROPS + CSS_COLOR_PROPS + CSS_PSEUDO + CSS_PROP_ZIPF.items +
               list(CSS_KEYWORDS) + sum(CSS_KEYWORDS.values(), []) + lang.words + lang.names.items)
    vocabulary = set()
    for entry in entries:
        vocabulary.add(entry.lower())
        vocabulary.update(split_identifier(entry))
    return vocabulary


def holdout_vocabulary_check(lang, lexicon):
    vocabulary = training_vocabulary(lang) | family_vocabulary()
    lists = {"stems": HOLDOUT_STEMS, "parts": HOLDOUT_PARTS, "states": HOLDOUT_STATES, "verbs": HOLDOUT_VERBS,
             "nouns": HOLDOUT_NOUNS, "locals": HOLDOUT_LOCALS, "dirs": HOLDOUT_DIRS, "keys": HOLDOUT_KEYS,
             "enums": HOLDOUT_ENUMS, "tlds": HOLDOUT_TLDS, "lexicon": lexicon.words,
             "names": lexicon.names.items}
    clashes = []
    for label, entries in sorted(lists.items()):
        for entry in entries:
            whole = entry.lower()
            if whole in vocabulary or whole.strip("/.") in vocabulary:
                clashes.append("%s %s" % (label, entry))
    return clashes


class HoldoutSite:
    def __init__(self, lang, lexicon, seed):
        rng = random.Random(seed)
        self.lang = lang
        self.lexicon = lexicon
        self.brand = holdout_word(rng, between(rng, 2, 3)).capitalize()
        self.domain = self.brand.lower() + pick(rng, HOLDOUT_TLDS)
        self.indent = pick(rng, ["   ", "\t", "", "  "])
        self.quote = pick(rng, ["'", "unquoted", "unquoted", '"'])
        self.void_end = pick(rng, ["/>", " />", ">"])
        self.naming = pick(rng, ["modules", "cssinjs", "suit", "attributes"])
        self.asset_dir = pick(rng, HOLDOUT_DIRS)

        self.topic = [pick(rng, lexicon.words) for _ in range(120)]
        self.topic_zipf = Zipf(self.topic, 3.0)
        self.topic_share = 0.10 + 0.15 * rng.random()

        self.components = [camel([pick(rng, HOLDOUT_STEMS).replace("-", ""), pick(rng, self.topic)]).capitalize()
                           if chance(rng, 0.4) else pick(rng, HOLDOUT_NOUNS) + pick(rng, ["", "Panel", "Row", "Card"])
                           for _ in range(between(rng, 12, 24))]
        self.classes = [self.make_class(rng) for _ in range(between(rng, 40, 90))]
        self.class_zipf = Zipf(self.classes, 4.0)
        self.anchors = [pick(rng, self.topic) + "-" + pick(rng, HOLDOUT_STEMS) for _ in range(16)]
        self.sections = pick_some(rng, self.topic, 10)

        self.js_style = pick(rng, ["transpiled", "components", "amd", "modern"])
        self.js_packed = 0.15 + 0.5 * rng.random()
        self.js_quote = pick(rng, ['"', "'", "`"])
        self.functions = [pick(rng, HOLDOUT_VERBS) + (pick(rng, HOLDOUT_NOUNS) if chance(rng, 0.6) else
                                                       pick(rng, self.topic).capitalize())
                          for _ in range(between(rng, 25, 55))]
        self.chunks = [holdout_word(rng, 2) for _ in range(10)]

        self.css_packed = 0.1 + 0.5 * rng.random()
        self.tokens = ["--%s-%s-%d" % (self.brand[:3].lower(), pick(rng, HOLDOUT_STEMS), between(rng, 1, 9) * 100)
                       for _ in range(between(rng, 8, 16))]
        self.hues = [between(rng, 0, 359) for _ in range(between(rng, 3, 7))]

        self.key_case = pick(rng, ["pascal", "kebab", "asis", "asis"])
        self.json_layout = pick(rng, ["tab", "three", "lines", "compact_sorted"])
        self.schemas = pick_some(rng, ["graph", "series", "flags", "suggest", "ledger", "agenda", "search", "thread"],
                                 between(rng, 2, 4))

    def make_class(self, rng):
        stem = pick(rng, HOLDOUT_STEMS)
        part = pick(rng, HOLDOUT_PARTS)
        if self.naming == "modules":
            return "%s_%s__%s" % (pick(rng, self.components), part, holdout_hash(rng, 5))
        if self.naming == "cssinjs":
            return pick(rng, ["css-", "sc-", "jsx-", "emotion-"]) + holdout_hash(rng, between(rng, 5, 8))
        if self.naming == "suit":
            name = pick(rng, self.components)
            if chance(rng, 0.6):
                name += "-" + part
            if chance(rng, 0.3):
                name += "--" + pick(rng, self.topic)
            return name
        return stem

    def word(self, rng):
        if rng.random() < self.topic_share:
            return self.topic_zipf.draw(rng)
        return self.lang.word(rng)

    def class_attr(self, rng):
        names = [self.class_zipf.draw(rng) for _ in range(pick_weighted(rng, [(1, 0.5), (2, 0.35), (3, 0.15)]))]
        if self.naming == "suit" and chance(rng, 0.2):
            names.append(pick(rng, HOLDOUT_STATES))
        out = []
        for name in names:
            if name not in out:
                out.append(name)
        return " ".join(out)


HASH_LETTERS = "abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789"


def holdout_hash(rng, n):
    return "".join(pick(rng, HASH_LETTERS) for _ in range(n))


class HoldoutText:
    def __init__(self, site, rng):
        self.site = site
        self.rng = rng

    def words(self, count):
        return " ".join(self.site.word(self.rng) for _ in range(count))

    def name(self):
        return self.site.lexicon.names.draw(self.rng)

    def sentence(self, low=6, high=20):
        rng = self.rng
        parts = []
        for i in range(between(rng, low, high)):
            word = self.site.word(rng)
            if chance(rng, 0.04):
                word = self.name()
            elif chance(rng, 0.03):
                word = "%d.%d" % (between(rng, 1, 99), between(rng, 0, 9))
            parts.append(word)
            if i > 2 and chance(rng, 0.06):
                parts[-1] += pick(rng, [";", " \u2014", ","])
        if chance(rng, 0.1):
            k = between(rng, 0, len(parts) - 1)
            parts[k] = "\u201c" + parts[k] + "\u201d"
        text = " ".join(parts)
        return text[:1].upper() + text[1:] + pick(rng, [".", ".", ".", "\u2026", "?"])

    def heading(self):
        words = [self.site.word(self.rng) for _ in range(between(self.rng, 2, 6))]
        text = " ".join(words)
        return text[:1].upper() + text[1:]

    def slug(self, count=None):
        count = count or between(self.rng, 1, 4)
        return "_".join(self.site.word(self.rng) for _ in range(count))

    def path(self):
        rng = self.rng
        if chance(rng, 0.5):
            return "/%s/%s-%d" % (pick(rng, self.site.sections), self.slug(), between(rng, 10000, 999999))
        return "/%s?%s=%s" % (pick(rng, self.site.sections), pick(rng, ["ref", "p", "sort", "q"]), self.slug(1))

    def asset(self, kind):
        rng = self.rng
        digest = holdout_hash(rng, 8)
        if kind == "img":
            return "%s%s_%dw.%s" % (self.site.asset_dir, self.slug(2), pick(rng, [320, 640, 960, 1440]),
                                    pick(rng, ["avif", "webp", "jpeg"]))
        return "%s%s-%s.%s" % (self.site.asset_dir, pick(rng, self.site.chunks), digest,
                               {"js": "mjs", "css": "css"}[kind])

    def epoch(self):
        return 1640000000000 + between(self.rng, 0, 150000000) * 1000 + between(self.rng, 0, 999)

    def stamp(self):
        rng = self.rng
        return "%d/%02d/%02d %02d.%02d" % (between(rng, 2021, 2027), between(rng, 1, 12), between(rng, 1, 28),
                                           between(rng, 0, 23), between(rng, 0, 59))


# holdout markup

class HoldoutMarkup:
    def __init__(self, site, rng):
        self.site = site
        self.rng = rng
        self.text = HoldoutText(site, rng)
        self.parts = []
        self.size = 0
        self.depth = 0

    def line(self, content):
        content = self.site.indent * self.depth + content + ("\n" if self.site.indent else "")
        self.parts.append(content)
        self.size += len(content)

    def value(self, value):
        q = self.site.quote
        if q == "unquoted":
            if value and not any(c in value for c in " \"'=<>`"):
                return value
            q = '"'
        return q + value + q

    def attrs(self, pairs):
        out = []
        for name, value in pairs:
            out.append(" " + name if value is None else " %s=%s" % (name, self.value(value)))
        return "".join(out)

    def styling(self):
        if self.site.naming == "attributes":
            return ("data-part", self.site.class_attr(self.rng))
        return ("class", self.site.class_attr(self.rng))

    def open(self, tag, pairs=()):
        self.line("<%s%s>" % (tag, self.attrs(pairs)))
        self.depth += 1

    def close(self, tag):
        self.depth -= 1
        self.line("</%s>" % tag)

    def leaf(self, tag, content, pairs=()):
        self.line("<%s%s>%s</%s>" % (tag, self.attrs(pairs), content, tag))

    def void(self, tag, pairs):
        self.line("<%s%s%s" % (tag, self.attrs(pairs), self.site.void_end))

    def raw(self, content):
        if self.site.indent:
            content = content.rstrip("\n") + "\n"
        self.parts.append(content)
        self.size += len(content)

    def result(self):
        return "".join(self.parts)

    def rich(self, sentences):
        rng, text = self.rng, self.text
        out = []
        for _ in range(sentences):
            s = text.sentence()
            if chance(rng, 0.3):
                words = s.split(" ")
                k = between(rng, 0, len(words) - 1)
                tag = pick(rng, ["kbd", "var", "cite", "sup", "ins", "data", "a"])
                if tag == "a":
                    words[k] = "<a href=%s rel=%s>%s</a>" % (self.value(text.path()), self.value("noopener"), words[k])
                elif tag == "data":
                    words[k] = "<data value=%s>%s</data>" % (self.value(str(between(rng, 1, 99999))), words[k])
                else:
                    words[k] = "<%s>%s</%s>" % (tag, words[k], tag)
                s = " ".join(words)
            out.append(s)
        return " ".join(out)

    def icon_path(self):
        rng = self.rng
        points = " ".join("%d %d" % (between(rng, 0, 24), between(rng, 0, 24)) for _ in range(between(rng, 3, 7)))
        return '<path d="M%sz"/>' % points

    def icon(self):
        size = pick(self.rng, [16, 20, 24])
        return '<svg viewBox="0 0 24 24" width="%d" height="%d" aria-hidden="true">%s</svg>' % (size, size, self.icon_path())

    # head

    def head(self):
        rng, site, text = self.rng, self.site, self.text
        self.line("<!DOCTYPE html>")
        self.open("html", [("lang", pick(rng, ["en-GB", "en-AU", "en-CA"])), ("dir", "ltr"),
                           ("data-theme", pick(rng, ["auto", "night", "paper"]))])
        self.open("head")
        self.void("meta", [("charset", "utf-8")])
        self.void("meta", [("name", "viewport"), ("content", "width=device-width,initial-scale=1,viewport-fit=cover")])
        self.void("meta", [("name", "theme-color"), ("content", "hsl(%d 40%% 20%%)" % pick(rng, site.hues))])
        self.leaf("title", "%s \u00b7 %s" % (text.heading(), site.brand))
        self.void("base", [("href", "https://%s/" % site.domain)])
        for code in pick_some(rng, ["en-GB", "en-AU", "en-CA", "en-IE", "en-NZ"], between(rng, 0, 3)):
            self.void("link", [("rel", "alternate"), ("hreflang", code), ("href", "https://%s/%s%s" % (
                site.domain, code.lower(), text.path()))])
        self.void("link", [("rel", "preload"), ("as", "font"), ("crossorigin", None),
                           ("href", "%s%s.woff2" % (site.asset_dir, holdout_hash(rng, 10)))])
        for _ in range(between(rng, 1, 3)):
            self.void("link", [("rel", "modulepreload"), ("href", text.asset("js"))])
        self.void("link", [("rel", "stylesheet"), ("href", text.asset("css")), ("integrity", "sha384-" +
                           base64.b64encode(random_bytes(rng, 48)).decode()), ("crossorigin", "anonymous")])
        if chance(rng, 0.4):
            imports = {"imports": {chunk: text.asset("js") for chunk in pick_some(rng, site.chunks, 4)}}
            self.line('<script type="importmap">%s</script>' % json.dumps(imports))
        if chance(rng, 0.4):
            self.open("style")
            self.raw(holdout_css(site, rng, between(rng, 300, 2200), packed=False))
            self.close("style")
        self.line("<script type=%s src=%s%s></script>" % (self.value("module"), self.value(text.asset("js")),
                                                          "" if chance(rng, 0.5) else " nonce=" + self.value(holdout_hash(rng, 16))))
        self.close("head")

    # body blocks

    def masthead(self):
        rng, site, text = self.rng, self.site, self.text
        self.leaf("a", pick(rng, ["Skip to content", "Jump to main"]), [("href", "#start"), self.styling()])
        self.open("header", [self.styling(), ("role", "banner")])
        self.line("<a href=%s aria-label=%s>%s</a>" % (self.value("/"), self.value(site.brand), self.icon()))
        self.open("details", [self.styling()])
        self.leaf("summary", text.words(1).capitalize())
        self.open("ul", [("role", "list")])
        for _ in range(between(rng, 3, 8)):
            self.leaf("li", "<a href=%s%s>%s</a>" % (self.value("/" + pick(rng, site.sections)),
                                                     " aria-current=" + self.value("page") if chance(rng, 0.15) else "",
                                                     text.words(between(rng, 1, 2)).capitalize()))
        self.close("ul")
        self.close("details")
        if chance(rng, 0.5):
            self.open("search")
            self.void("input", [("type", "search"), ("name", "find"), ("enterkeyhint", "search"),
                                ("aria-label", text.words(2))])
            self.close("search")
        self.close("header")

    def doc_section(self):
        rng, text = self.rng, self.text
        anchor = pick(rng, self.site.anchors)
        self.open("section", [("aria-labelledby", anchor), self.styling()])
        self.leaf("h2", '%s <a href="#%s" aria-hidden="true">#</a>' % (text.heading(), anchor), [("id", anchor)])
        for _ in range(between(rng, 1, 4)):
            self.leaf("p", self.rich(between(rng, 1, 4)))
        if chance(rng, 0.5):
            self.leaf("pre", "<code>%s</code>" % "\n".join(
                "%s %s(%s)" % (pick(rng, ["let", "await", "yield"]), pick(rng, self.site.functions),
                               pick(rng, HOLDOUT_LOCALS)) for _ in range(between(rng, 1, 5))), [("data-lang", "js")])
        if chance(rng, 0.5):
            self.open("dl", [self.styling()])
            for _ in range(between(rng, 2, 6)):
                self.leaf("dt", text.words(between(rng, 1, 3)))
                self.leaf("dd", text.sentence(3, 12))
            self.close("dl")
        self.close("section")

    def faq(self):
        rng, text = self.rng, self.text
        self.open("div", [self.styling(), ("itemscope", None), ("itemtype", "https://schema.org/FAQPage")])
        for _ in range(between(rng, 2, 7)):
            self.open("details", [("itemprop", "mainEntity"), ("itemscope", None),
                                  ("itemtype", "https://schema.org/Question")] + ([("open", None)] if chance(rng, 0.2) else []))
            self.leaf("summary", text.sentence(4, 10).rstrip(".\u2026") + "?", [("itemprop", "name")])
            self.leaf("div", "<p>%s</p>" % self.rich(between(rng, 1, 3)), [("itemprop", "acceptedAnswer"),
                                                                           ("itemscope", None)])
            self.close("details")
        self.close("div")

    def timeline(self):
        rng, text = self.rng, self.text
        self.open("ol", [self.styling(), ("reversed", None)])
        for _ in range(between(rng, 3, 10)):
            self.open("li", [("data-state", pick(rng, HOLDOUT_ENUMS[:6]))])
            self.leaf("time", text.stamp(), [("datetime", str(text.epoch()))])
            self.leaf("p", text.sentence(4, 14))
            self.close("li")
        self.close("ol")

    def gallery(self):
        rng, text = self.rng, self.text
        self.open("div", [self.styling(), ("role", "region"), ("aria-label", text.words(2))])
        for _ in range(between(rng, 2, 8)):
            self.open("figure", [self.styling()])
            self.open("picture")
            base = text.slug(2)
            for form in pick_some(rng, ["avif", "webp"], between(rng, 1, 2)):
                self.void("source", [("type", "image/" + form), ("srcset", ", ".join(
                    "%s%s_%dw.%s %dw" % (self.site.asset_dir, base, w, form, w) for w in (480, 960, 1440)))])
            self.void("img", [("src", "%s%s_960w.jpeg" % (self.site.asset_dir, base)), ("alt", text.words(3)),
                              ("decoding", "async"), ("sizes", "(min-width: 60em) 33vw, 100vw"),
                              ("fetchpriority", pick(rng, ["low", "auto"]))])
            self.close("picture")
            self.leaf("figcaption", text.sentence(3, 9))
            self.close("figure")
        self.close("div")

    def grid(self):
        rng, text = self.rng, self.text
        columns = between(rng, 2, 5)
        self.open("div", [("role", "grid"), ("aria-rowcount", str(between(rng, 10, 900))), self.styling()])
        for r in range(between(rng, 2, 12)):
            self.open("div", [("role", "row"), ("aria-rowindex", str(r + 1))])
            for c in range(columns):
                cell = text.words(between(rng, 1, 2)) if c == 0 else "<output>%s</output>" % pick(rng, [
                    "%d\u2009%%" % between(rng, 0, 100), "\u00a3%d.%02d" % (between(rng, 0, 999), between(rng, 0, 99)),
                    str(between(rng, -5000, 5000))])
                self.leaf("div", cell, [("role", "gridcell")])
            self.close("div")
        self.close("div")

    def review(self):
        rng, text = self.rng, self.text
        self.open("article", [("itemscope", None), ("itemtype", "https://schema.org/Review"), self.styling()])
        self.leaf("h3", text.heading(), [("itemprop", "name")])
        self.open("blockquote", [("itemprop", "reviewBody"), ("cite", "https://%s%s" % (self.site.domain, text.path()))])
        self.leaf("p", self.rich(between(rng, 1, 4)))
        self.close("blockquote")
        self.line('<p>\u2014 <cite itemprop="author">%s %s</cite>, <meter min="0" max="5" value="%d.%d">%d of 5</meter></p>' % (
            text.name(), text.name(), between(rng, 1, 4), between(rng, 0, 9), between(rng, 1, 5)))
        self.close("article")

    def component(self):
        rng, site, text = self.rng, self.site, self.text
        tag = "%s-%s" % (site.brand[:4].lower(), pick(rng, HOLDOUT_STEMS).replace("-", ""))
        self.open(tag, [("data-scope", pick(rng, site.sections))] + ([("hx-get", text.path()), ("hx-trigger", "revealed"),
                                                                       ("hx-swap", "outerHTML")] if chance(rng, 0.4) else []))
        self.open("template", [("shadowrootmode", "open")])
        self.leaf("slot", "", [("name", "lead")])
        self.leaf("slot", "")
        self.close("template")
        self.leaf("span", text.heading(), [("slot", "lead")])
        self.leaf("p", text.sentence())
        if chance(rng, 0.5):
            self.leaf("progress", "", [("max", "100"), ("value", str(between(rng, 0, 100)))])
        self.close(tag)

    def dialog(self):
        rng, text = self.rng, self.text
        self.open("dialog", [("id", pick(rng, self.site.anchors)), self.styling()])
        self.open("form", [("method", "dialog")])
        self.leaf("h3", text.heading())
        self.leaf("p", text.sentence())
        self.leaf("button", text.words(1).capitalize(), [("value", "cancel"), ("formnovalidate", None)])
        self.leaf("button", text.words(1).capitalize(), [("value", "confirm")])
        self.close("form")
        self.close("dialog")

    def video(self):
        rng, text = self.rng, self.text
        self.void("iframe", [("src", "https://player.%s/embed/%s" % (self.site.domain, holdout_hash(rng, 11))),
                             ("title", text.heading()), ("allow", "autoplay; picture-in-picture"),
                             ("loading", "lazy"), ("referrerpolicy", "strict-origin")])

    def state(self):
        rng = self.rng
        body = holdout_json(self.site, rng, between(rng, 200, 1800)).replace("</", "<\\/")
        self.line('<script id="__STATE__" type="application/json">%s</script>' % body.strip())

    def block(self):
        pick_weighted(self.rng, [(self.doc_section, 0.3), (self.faq, 0.1), (self.timeline, 0.1),
                                 (self.gallery, 0.1), (self.grid, 0.1), (self.review, 0.12),
                                 (self.component, 0.1), (self.dialog, 0.04), (self.video, 0.02),
                                 (self.state, 0.02)])()

    def colophon(self):
        rng, site, text = self.rng, self.site, self.text
        self.open("footer", [self.styling(), ("role", "contentinfo")])
        self.leaf("address", "%s<br>%d %s, %s" % (site.brand, between(rng, 1, 300), text.name(), text.name()))
        self.open("nav", [("aria-label", text.words(1))])
        for _ in range(between(rng, 2, 6)):
            self.line("<a href=%s>%s</a>" % (self.value(text.path()), text.words(between(rng, 1, 2)).capitalize()))
        self.close("nav")
        self.leaf("small", "\u00a9 %s %d\u2013%d" % (site.brand, between(rng, 2001, 2015), between(rng, 2023, 2027)))
        self.close("footer")


def holdout_html(site, rng, target):
    page = HoldoutMarkup(site, rng)
    text = page.text
    if target < 1500 or (target < 4096 and chance(rng, 0.5)):
        kind = pick(rng, ["partial", "partial", "rows", "sprite", "paused"])
        if kind == "paused":
            page.line("<!doctype html><meta charset=utf-8><title>%s</title>" % site.brand)
            page.line("<style>body{font:1.1rem/1.5 system-ui;margin:12vh auto;max-inline-size:34em}</style>")
            page.line("<h1>%s</h1>" % text.heading())
            page.line("<p>%s</p>" % text.sentence())
            page.line("<p><code>ref %s</code></p>" % holdout_hash(rng, 12))
            while page.size < target:
                page.line("<p>%s</p>" % text.sentence())
            return page.result()
        if kind == "sprite":
            page.open("svg", [("xmlns", "http://www.w3.org/2000/svg"), ("hidden", None)])
            while page.size < target:
                page.line('<symbol id="%s" viewBox="0 0 24 24">%s</symbol>' % (
                    pick(rng, site.anchors) + "-" + str(between(rng, 1, 99)), page.icon_path()))
            page.close("svg")
            return page.result()
        if kind == "rows":
            while page.size < target:
                page.open("tr", [("id", "r-%d" % between(rng, 1, 999999)), ("data-state", pick(rng, HOLDOUT_ENUMS[:6]))])
                page.leaf("td", text.words(between(rng, 1, 3)))
                page.leaf("td", "<time>%s</time>" % text.stamp())
                page.leaf("td", '<button hx-get=%s hx-target="closest tr">%s</button>' % (
                    page.value(text.path()), text.words(1)))
                page.close("tr")
            return page.result()
        page.open("div", [("id", pick(rng, site.anchors)), ("hx-swap-oob", "true")])
        while page.size < target:
            pick_weighted(rng, [(page.review, 0.3), (page.timeline, 0.3), (page.doc_section, 0.2),
                                (page.component, 0.2)])()
        page.close("div")
        return page.result()

    page.head()
    page.open("body", [page.styling()])
    page.masthead()
    page.open("main", [("id", "start"), ("tabindex", "-1")])
    while page.size < target - 600:
        page.block()
    page.close("main")
    page.colophon()
    if chance(rng, 0.5):
        page.line("<noscript><img src=%s alt=%s width=1 height=1></noscript>" % (
            page.value("https://%s/px?%s" % (site.domain, holdout_hash(rng, 10))), page.value("")))
    page.close("body")
    page.close("html")
    return page.result()


# holdout scripts

class HoldoutScript:
    def __init__(self, site, rng):
        self.site = site
        self.rng = rng
        self.text = HoldoutText(site, rng)
        self.lines = []
        self.size = 0
        self.depth = 0
        self.q = site.js_quote

    def line(self, content):
        content = "  " * self.depth + content + "\n"
        self.lines.append(content)
        self.size += len(content)

    def s(self, value):
        return self.q + value + self.q

    def local(self):
        return pick(self.rng, HOLDOUT_LOCALS)

    def expression(self):
        rng, site = self.rng, self.site
        form = between(rng, 0, 9)
        if form == 0:
            return "%s(%s)" % (pick(rng, HOLDOUT_DOM), self.local())
        if form == 1:
            return "%s?.%s ?? %s" % (self.local(), pick(rng, HOLDOUT_MEMBERS), pick(rng, ["null", "0", "[]", self.s("")]))
        if form == 2:
            return "%s(%s)" % (pick(rng, site.functions), ", ".join(self.local() for _ in range(between(rng, 0, 3))))
        if form == 3:
            return "`%s ${%s}`" % (self.text.words(between(rng, 1, 3)), self.local())
        if form == 4:
            return "%s.%s((%s) => %s.%s)" % (self.local(), pick(rng, ["flatMap", "some", "every", "at"]),
                                             self.local(), self.local(), pick(rng, HOLDOUT_MEMBERS))
        if form == 5:
            return "{ ...%s, %s: %s }" % (self.local(), pick(rng, HOLDOUT_KEYS), self.local())
        if form == 6:
            return "%s %s %s" % (self.local(), pick(rng, ["??", "**", ">>>", "instanceof", "in"]), self.local())
        if form == 7:
            return "void 0"
        if form == 8:
            return "[%s]" % ", ".join(self.s(pick(rng, site.topic)) for _ in range(between(rng, 1, 4)))
        return "%s[%d]" % (self.local(), between(rng, 0, 31))

    def statement(self, budget):
        rng, site = self.rng, self.site
        form = between(rng, 0, 10)
        if form <= 2:
            self.line("let %s = %s;" % (self.local(), self.expression()))
        elif form == 3:
            self.line("switch (%s.%s) {" % (self.local(), pick(rng, HOLDOUT_KEYS)))
            self.depth += 1
            for value in pick_some(rng, HOLDOUT_ENUMS, between(rng, 2, 4)):
                self.line("case %s:" % self.s(value))
                self.depth += 1
                self.line("return %s;" % self.expression())
                self.depth -= 1
            self.line("default:")
            self.line("  throw new TypeError(%s);" % self.s(self.text.sentence(2, 6)))
            self.depth -= 1
            self.line("}")
        elif form == 4:
            self.line("try {")
            self.depth += 1
            self.line("await %s(%s, { signal: %s.signal });" % (pick(rng, site.functions), self.local(), self.local()))
            if budget > 0:
                self.statement(budget - 1)
            self.depth -= 1
            self.line("} catch (%s) {" % pick(rng, ["err$", "reason", "failure"]))
            self.depth += 1
            self.line("if (%s.name === 'AbortError') return;" % pick(rng, ["err$", "reason", "failure"]))
            self.depth -= 1
            self.line("}")
        elif form == 5:
            self.line("for await (const %s of %s) {" % (self.local(), self.local()))
            self.depth += 1
            self.statement(budget - 1) if budget > 0 else self.line("yield %s;" % self.local())
            self.depth -= 1
            self.line("}")
        elif form == 6:
            self.line("%s.addEventListener(%s, %s, { passive: true, once: %s });" % (
                self.local(), self.s(pick(rng, HOLDOUT_EVENTS)), pick(rng, site.functions), pick(rng, ["true", "false"])))
        elif form == 7:
            self.line("/** %s */" % self.text.sentence(3, 9))
        elif form == 8:
            self.line("const { %s } = %s;" % (", ".join(pick_some(rng, HOLDOUT_KEYS, between(rng, 1, 4))), self.local()))
        elif form == 9:
            self.line("%s.%s(%s);" % (self.local(), pick(rng, HOLDOUT_MEMBERS), self.expression()))
        else:
            self.line("return %s;" % self.expression())

    def body(self, count):
        self.depth += 1
        for _ in range(count):
            self.statement(2)
        self.depth -= 1

    def transpiled(self):
        rng, site = self.rng, self.site
        name = pick(rng, site.functions)
        self.line("var %s = /** @class */ (function (_super) {" % pick(rng, HOLDOUT_NOUNS))
        self.depth += 1
        self.line("__extends(%s, _super);" % name)
        self.line("function %s(%s) {" % (name, ", ".join(pick_some(rng, HOLDOUT_LOCALS, between(rng, 1, 3)))))
        self.line("  var _this = _super.call(this) || this;")
        self.body(between(rng, 1, 4))
        self.line("  return _this;")
        self.line("}")
        for _ in range(between(rng, 1, 4)):
            self.line("%s.prototype.%s = function () {" % (name, pick(rng, site.functions)))
            self.line("  return __awaiter(this, void 0, void 0, function () {")
            self.line("    return __generator(this, function (_a) {")
            self.depth += 2
            self.body(between(rng, 1, 4))
            self.depth -= 2
            self.line("    });")
            self.line("  });")
            self.line("};")
        self.line("return %s;" % name)
        self.depth -= 1
        self.line("}(%s));" % pick(rng, ["HTMLElement", "Base", "Emitter"]))

    def component(self):
        rng, site = self.rng, self.site
        name = pick(rng, site.components)
        self.line("export default function %s({ %s }) {" % (name, ", ".join(pick_some(rng, HOLDOUT_KEYS, between(rng, 1, 4)))))
        self.depth += 1
        self.line("const [%s, set%s] = useState(%s);" % (pick(rng, HOLDOUT_LOCALS[9:]), pick(rng, HOLDOUT_NOUNS),
                                                       self.expression()))
        self.line("useEffect(() => {")
        self.body(between(rng, 1, 3))
        self.line("}, [%s]);" % self.local())
        self.line("return jsx(%s, { className: %s, children: [" % (self.s(pick(rng, ["section", "aside", "li"])),
                                                                   self.s(site.class_attr(rng))))
        for _ in range(between(rng, 1, 4)):
            self.line("  jsx(%s, { %s: %s }, %s)," % (self.s(pick(rng, ["span", "h3", "p", "time"])),
                                                      pick(rng, ["id", "title", "role"]),
                                                      self.s(self.text.words(2)), self.s(pick(rng, HOLDOUT_LOCALS))))
        self.line("] });")
        self.depth -= 1
        self.line("}")

    def amd(self):
        rng, site = self.rng, self.site
        deps = pick_some(rng, site.chunks, between(rng, 1, 4))
        self.line("define(%s, [%s], function (%s) {" % (self.s(pick(rng, site.chunks)), ", ".join(self.s("./" + d) for d in deps),
                                                        ", ".join(d[:1].upper() + d[1:] for d in deps)))
        self.depth += 1
        self.line("var exports = {};")
        for _ in range(between(rng, 1, 4)):
            self.line("exports.%s = function (%s) {" % (pick(rng, site.functions), self.local()))
            self.body(between(rng, 1, 5))
            self.line("};")
        self.line("return exports;")
        self.depth -= 1
        self.line("});")

    def modern(self):
        rng, site = self.rng, self.site
        element = "%s-%s" % (site.brand[:4].lower(), pick(rng, HOLDOUT_STEMS).replace("-", ""))
        self.line("class %s extends HTMLElement {" % pick(rng, site.components))
        self.depth += 1
        self.line("static observedAttributes = [%s];" % ", ".join(self.s(a) for a in pick_some(rng, HOLDOUT_ATTRIBUTES[:20], 3)))
        self.line("#%s = new AbortController();" % pick(rng, ["ac", "abort", "controller"]))
        self.line("connectedCallback() {")
        self.body(between(rng, 1, 4))
        self.line("}")
        for _ in range(between(rng, 1, 4)):
            self.line("async *%s(%s) {" % (pick(rng, site.functions), self.local()))
            self.body(between(rng, 1, 5))
            self.line("}")
        self.depth -= 1
        self.line("}")
        self.line("customElements.define(%s, %s);" % (self.s(element), pick(rng, site.components)))

    def module(self, target):
        rng, site = self.rng, self.site
        if site.js_style == "transpiled":
            self.line('"use strict";')
            self.line('Object.defineProperty(exports, "__esModule", { value: true });')
        elif site.js_style in ("components", "modern"):
            for chunk in pick_some(rng, site.chunks, between(rng, 1, 4)):
                self.line("import { %s } from %s;" % (pick(rng, site.functions), self.s("./" + chunk + ".mjs")))
        shapes = {"transpiled": self.transpiled, "components": self.component, "amd": self.amd,
                  "modern": self.modern}
        while self.size < target:
            if chance(rng, 0.75):
                shapes[site.js_style]()
            else:
                pick(rng, list(shapes.values()))()
            self.line("")


def pack_js(source):
    # a minifier of the holdout's own: line comments go, runs of blanks shrink to one, newlines become semicolons
    out = []
    for line in source.split("\n"):
        line = line.strip()
        if not line or line.startswith("/**"):
            continue
        out.append(" ".join(line.split()))
    text = ";".join(out)
    for joint, fixed in ((";;", ";"), (":;", ":"), ("{;", "{"), (";}", "}"), (",;", ","), ("[;", "[")):
        text = text.replace(joint, fixed)
    return text


def holdout_js(site, rng, target):
    packed = chance(rng, site.js_packed)
    script = HoldoutScript(site, rng)
    script.module(target * 4 // 3 if packed else target)
    text = "".join(script.lines)
    if packed:
        return "/*! %s %s */\n%s\n" % (site.brand.lower(), holdout_hash(rng, 7), pack_js(text))
    return text


# holdout style sheets

def holdout_css_value(site, rng, prop):
    token = "var(%s)" % pick(rng, site.tokens)
    if prop == "display":
        return pick(rng, HOLDOUT_CSS_DISPLAY)
    if prop == "color" or prop.endswith("-color"):
        return pick(rng, [token, "hsl(%d %d%% %d%%)" % (pick(rng, site.hues), between(rng, 10, 90), between(rng, 10, 95)),
                          "hsl(%d %d%% %d%% / %d%%)" % (pick(rng, site.hues), between(rng, 10, 90), between(rng, 10, 90),
                                                        between(rng, 5, 95)), "CanvasText"])
    if prop == "grid-template-areas":
        names = pick_some(rng, HOLDOUT_PARTS, 3)
        return '"%s %s" "%s %s"' % (names[0], names[0], names[1], names[2])
    if prop == "grid-area":
        return pick(rng, HOLDOUT_PARTS)
    if prop == "aspect-ratio":
        return pick(rng, ["16 / 9", "4 / 3", "1", "3 / 2", "21 / 9"])
    if prop in ("translate", "rotate", "scale"):
        return pick(rng, ["0 -%dpx" % between(rng, 1, 40), "%ddeg" % between(rng, -45, 45), "1.0%d" % between(rng, 1, 9)])
    if prop in ("backdrop-filter", "mask-image", "clip-path"):
        return pick(rng, ["saturate(180%) blur(12px)", "linear-gradient(to bottom, #000 60%, transparent)",
                          "inset(0 round %dpx)" % between(rng, 2, 24), "circle(50%)"])
    if prop in ("contain", "content-visibility", "container-type", "isolation", "will-change", "touch-action",
                "overscroll-behavior", "text-wrap", "hyphens", "mix-blend-mode", "scroll-snap-type",
                "scroll-snap-align", "font-variant-numeric", "font-feature-settings"):
        return pick(rng, {"contain": ["layout paint", "content", "strict"],
                          "content-visibility": ["auto"], "container-type": ["inline-size", "size"],
                          "isolation": ["isolate"], "will-change": ["transform", "opacity, translate"],
                          "touch-action": ["manipulation", "pan-y"], "overscroll-behavior": ["contain", "none"],
                          "text-wrap": ["balance", "pretty"], "hyphens": ["auto", "manual"],
                          "mix-blend-mode": ["multiply", "screen"], "scroll-snap-type": ["x mandatory", "y proximity"],
                          "scroll-snap-align": ["start", "center"], "font-variant-numeric": ["tabular-nums", "oldstyle-nums"],
                          "font-feature-settings": ['"ss01"', '"tnum" 1, "kern" 1']}[prop])
    if prop in ("place-items", "place-content"):
        return pick(rng, ["center", "start end", "stretch", "safe center"])
    return pick(rng, [token, "clamp(%drem, %dvw, %drem)" % (between(rng, 1, 2), between(rng, 2, 6), between(rng, 3, 5)),
                      "min(100%%, %dch)" % between(rng, 40, 80), "max(%dpx, %d%%)" % (between(rng, 8, 40), between(rng, 1, 10)),
                      "calc(%s * %d)" % (token, between(rng, 2, 4)), "%dlh" % between(rng, 1, 3), "%dsvh" % between(rng, 20, 100),
                      "0.%drem" % between(rng, 1, 9)])


class HoldoutStyle:
    def __init__(self, site, rng, packed):
        self.site = site
        self.rng = rng
        self.packed = packed
        self.parts = []
        self.size = 0

    def add(self, text):
        self.parts.append(text)
        self.size += len(text)

    def selector(self):
        rng, site = self.rng, self.site
        if site.naming == "attributes" or chance(rng, 0.2):
            base = '[data-part~="%s"]' % site.class_zipf.draw(rng)
        else:
            base = "." + site.class_zipf.draw(rng).replace(":", "\\:")
        if chance(rng, 0.2):
            base += '[data-state="%s"]' % pick(rng, HOLDOUT_ENUMS)
        if chance(rng, 0.3):
            pseudo = pick(rng, HOLDOUT_PSEUDO)
            base += pseudo % site.class_zipf.draw(rng) if "%s" in pseudo else pseudo
        if chance(rng, 0.2):
            base += " > " + pick(rng, ["*", "svg", "dd", "summary", "slot", "picture img"])
        return base

    def declarations(self, depth):
        rng = self.rng
        pairs = []
        for _ in range(between(rng, 1, 7)):
            prop = pick(rng, HOLDOUT_CSS_PROPS)
            pairs.append((prop, holdout_css_value(self.site, rng, prop)))
        if self.packed:
            return ";".join("%s:%s" % (p, v) for p, v in pairs)
        pad = "\t" * depth
        return "".join("%s%s: %s;\n" % (pad, p, v) for p, v in pairs)

    def rule(self, depth=0):
        pad = "\t" * depth
        if self.packed:
            self.add("%s{%s}" % (self.selector(), self.declarations(0)))
        else:
            self.add("%s%s {\n%s%s}\n" % (pad, self.selector(), self.declarations(depth + 1), pad))

    def nested(self):
        rng = self.rng
        rule = self.rule if self.packed else (lambda: self.rule(1))
        head = pick(rng, HOLDOUT_AT_RULES)
        if chance(rng, 0.3):
            head = "@layer %s" % pick(rng, ["reset", "tokens", "components", "overrides"])
        self.add(head + ("{" if self.packed else " {\n"))
        for _ in range(between(rng, 1, 4)):
            rule()
        self.add("}" if self.packed else "}\n")

    def tokens(self):
        rng, site = self.rng, self.site
        pairs = [(t, holdout_css_value(site, rng, "color" if chance(rng, 0.5) else "gap")) for t in site.tokens]
        if self.packed:
            self.add(":where(html){%s}" % ";".join("%s:%s" % p for p in pairs))
        else:
            self.add(":where(html) {\n%s}\n" % "".join("\t%s: %s;\n" % p for p in pairs))


def holdout_css(site, rng, target, packed=None):
    if packed is None:
        packed = chance(rng, site.css_packed)
    style = HoldoutStyle(site, rng, packed)
    if chance(rng, 0.5):
        style.add("@layer reset, tokens, components, overrides;" + ("" if packed else "\n"))
    if chance(rng, 0.5):
        style.tokens()
    while style.size < target:
        pick_weighted(rng, [(style.rule, 0.8), (style.nested, 0.17), (style.tokens, 0.03)])()
    return "".join(style.parts)


# holdout api replies

def holdout_key(site, name):
    if name not in HOLDOUT_KEYS:
        raise KeyError("holdout key %s is not in HOLDOUT_KEYS" % name)
    if site.key_case == "pascal":
        return "".join(w[:1].upper() + w[1:] for w in split_identifier(name))
    if site.key_case == "kebab":
        return "-".join(split_identifier(name))
    return name


def holdout_dump(site, obj):
    if site.json_layout == "tab":
        return json.dumps(obj, indent="\t", ensure_ascii=False)
    if site.json_layout == "three":
        return json.dumps(obj, indent=3)
    if site.json_layout == "lines" and isinstance(obj, list):
        return "".join(json.dumps(item, separators=(",", ":"), ensure_ascii=False) + "\n" for item in obj)
    return json.dumps(obj, separators=(",", ":"), sort_keys=True, ensure_ascii=False)


def holdout_record(site, rng, text, schema):
    k = lambda name: holdout_key(site, name)
    if schema == "graph":
        return {k("posToken"): base64.b64encode(("c:%d" % between(rng, 1, 99999)).encode()).decode(),
                k("vertex"): {k("__typename"): pick(rng, site.components), k("uid"): "u_" + holdout_hash(rng, 10),
                            k("headline"): text.heading(), k("permalink"): "https://%s%s" % (site.domain, text.path()),
                            k("posted"): text.epoch(), k("labels"): [pick(rng, site.topic) for _ in range(between(rng, 0, 3))]}}
    if schema == "series":
        start = text.epoch()
        step = pick(rng, [1000, 5000, 60000])
        return {k("metric"): "%s.%s" % (pick(rng, site.chunks), pick(rng, site.topic)), k("unit"): pick(rng, ["ms", "B", "1/s"]),
                k("points"): [[start + i * step, between(rng, 0, 5000) if chance(rng, 0.7) else None] for i in range(between(rng, 4, 24))]}
    if schema == "flags":
        return {k("cohort"): pick(rng, ["a", "b", "control"]), k("on"): chance(rng, 0.5),
                k("rollout"): between(rng, 0, 100), k("revision"): between(rng, 1, 9999), k("etag"): 'W/"%s"' % holdout_hash(rng, 12)}
    if schema == "suggest":
        return text.words(between(rng, 1, 3))
    if schema == "ledger":
        return {k("memo"): text.sentence(2, 6), k("payee"): text.name() + " " + text.name(),
                k("debit" if chance(rng, 0.5) else "credit"): "%d.%02d" % (between(rng, 0, 9999), between(rng, 0, 99)),
                k("minor_units"): 2, k("iban_tail"): "%04d" % between(rng, 0, 9999), k("cleared"): chance(rng, 0.7),
                k("when"): text.stamp()}
    if schema == "agenda":
        return {k("begins"): text.epoch(), k("ends"): text.epoch(), k("room"): "%s %d" % (text.name(), between(rng, 1, 40)),
                k("lane"): pick(rng, site.topic), k("speakers"): [text.name() + " " + text.name() for _ in range(between(rng, 1, 3))],
                k("seats_left"): between(rng, 0, 300), k("tier"): pick(rng, HOLDOUT_ENUMS[16:20])}
    if schema == "search":
        return {k("uid"): holdout_hash(rng, 20), k("score_raw"): between(rng, 1, 9999) / 100, k("shard"): between(rng, 0, 15),
                k("snippet"): text.sentence(5, 14), k("highlight"): ["<em>%s</em>" % pick(rng, site.topic)]}
    return {k("poster"): text.name(), k("when"): text.epoch(), k("body_md"): "%s **%s**" % (text.sentence(), text.words(1)),
            k("reactions"): {pick(rng, ["\U0001f44d", "\U0001f389", "\u2764\ufe0f", "\U0001f440"]): between(rng, 1, 40)
                             for _ in range(between(rng, 0, 3))}}


def holdout_json(site, rng, target):
    text = HoldoutText(site, rng)
    schema = pick(rng, site.schemas)
    k = lambda name: holdout_key(site, name)
    if target < 260:
        return holdout_dump(site, {k("ok"): chance(rng, 0.8), k("took_ms"): between(rng, 0, 900),
                                   k("trace"): holdout_hash(rng, 16), k("ttl"): between(rng, 0, 86400)})
    if site.json_layout == "lines" and schema not in ("suggest",):
        items = []
        size = 0
        while size < target:
            record = {k("level"): pick(rng, HOLDOUT_ENUMS[10:15]), k("svc"): pick(rng, site.chunks),
                      k("epoch_ms"): text.epoch(), k("msg"): text.sentence(3, 12)}
            record.update(holdout_record(site, rng, text, schema) if schema != "suggest" else {})
            items.append(record)
            size += len(json.dumps(record)) + 1
        return holdout_dump(site, items)

    items = []
    size = 0
    while size < target:
        record = holdout_record(site, rng, text, schema)
        items.append(record)
        size += len(json.dumps(record, ensure_ascii=False)) + 4
    if schema == "graph":
        obj = {k("subject"): {k("edges"): items, k("pageInfo"): {k("hasMore"): chance(rng, 0.6),
                                                                 k("endCursor"): items[-1][k("posToken")]}}}
    elif schema == "series":
        obj = {k("range"): {k("from_ts"): text.epoch(), k("to_ts"): text.epoch()}, k("outcome"): items}
    elif schema == "flags":
        obj = {k("flags"): {camel([pick(rng, HOLDOUT_VERBS), pick(rng, site.topic).capitalize(), str(i)]): item
                            for i, item in enumerate(items)}, k("revision"): between(rng, 1, 99999)}
    elif schema == "suggest":
        return json.dumps([text.words(1), items, [text.sentence(2, 5) for _ in items],
                           ["https://%s%s" % (site.domain, text.path()) for _ in items]], ensure_ascii=False)
    elif schema == "ledger":
        obj = {k("ledger"): {k("balance"): "%d.%02d" % (between(rng, 0, 99999), between(rng, 0, 99)), k("posts"): items}}
    elif schema == "agenda":
        obj = {k("venue"): text.name(), k("tz"): pick(rng, ["+01:00", "-05:00", "+09:30", "Z"]), k("slots"): items}
    elif schema == "search":
        obj = {k("took_ms"): between(rng, 1, 900), k("hits"): items,
               k("aggregations"): {pick(rng, site.topic): [{k("bucket"): pick(rng, site.topic), k("doc_count"): between(rng, 1, 9999)}
                                                           for _ in range(between(rng, 1, 5))]}}
    else:
        obj = {k("thread"): {k("participants"): [text.name() for _ in range(between(rng, 2, 6))], k("posts"): items}}
    return holdout_dump(site, obj)


HOLDOUT_GENERATORS = {"html": holdout_html, "json": holdout_json, "js": holdout_js, "css": holdout_css}


# parts

def size_schedule(config, part_seed):
    rng = random.Random(part_seed)
    schedule = ["small"] * config["small"] + ["medium"] * config["medium"] + ["large"] * config["large"]
    for i in range(len(schedule) - 1, 0, -1):
        j = int(rng.random() * (i + 1))
        schedule[i], schedule[j] = schedule[j], schedule[i]
    return schedule


def make_response(sites, index, size_class, config, generators):
    seed = config["response_seed"] + index
    rng = random.Random(seed)
    site = sites[int(rng.random() * len(sites))]
    low, high = {"small": SMALL_RANGE, "medium": MEDIUM_RANGE, "large": LARGE_RANGE}[size_class]
    target = log_uniform(rng, low, high)
    kind = pick_weighted(rng, KIND_WEIGHTS[size_class])
    for _ in range(12):
        body = generators[kind](site, rng, target).encode("utf-8")
        if len(body) <= high:
            break
        target = max(low, target * 4 // 5)
    return body[:high], kind, seed, site


def write_part(out_dir, part, sites, config, generators, every, manifest, digests, first=0):
    folder = os.path.join(out_dir, part)
    os.makedirs(folder, exist_ok=True)
    schedule = size_schedule(config, config["response_seed"])
    for index, size_class in enumerate(schedule):
        if index % every:
            continue
        body, kind, seed, site = make_response(sites, index, size_class, config, generators)
        name = "%04d.%s" % (first + index, EXTENSIONS[kind])
        with open(os.path.join(folder, name), "wb") as f:
            f.write(body)
        digests.setdefault(hashlib.sha256(body).hexdigest(), []).append(part)
        manifest.append((part, part + "/" + name, kind, size_class, len(body), seed, site.brand))
    return [site.brand for site in sites]


# incompressible inputs

def random_bytes(rng, n):
    return bytes(rng.getrandbits(8) for _ in range(n)) if n < 64 else rng.getrandbits(8 * n).to_bytes(n, "little")


def png_like(rng, width, height):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + random_bytes(rng, width * 3) for _ in range(height))
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) +
            chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def jpeg_like(rng, n):
    body = bytearray()
    while len(body) < n:
        b = rng.getrandbits(8)
        body.append(b)
        if b == 0xFF:
            body.append(0)
    header = (b"\xff\xd8\xff\xe0\x00\x10JFIF\x00\x01\x01\x00\x00\x48\x00\x48\x00\x00" +
              b"\xff\xdb\x00\x43\x00" + random_bytes(rng, 64) + b"\xff\xc0\x00\x11\x08\x01\xe0\x02\x80\x03\x01\x22\x00\x02\x11\x01\x03\x11\x01" +
              b"\xff\xda\x00\x0c\x03\x01\x00\x02\x11\x03\x11\x00\x3f\x00")
    return header + bytes(body) + b"\xff\xd9"


def incompressible(out_dir, lang, manifest):
    folder = os.path.join(out_dir, "incompressible")
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(INCOMPRESSIBLE_SEED)
    items = []
    for n in [0, 1, 3, 4, 5, 17, 1471, 1472, 1473, 1480, 2951, 2952, 2953, 4095, 4096, 16384, 65535, 262144]:
        items.append(("random-%d.bin" % n, random_bytes(rng, n)))
    site = Site(lang, INCOMPRESSIBLE_SEED)
    source = html_text(site, rng, 400000).encode("utf-8")
    for n in [3000, 60000, 400000]:
        items.append(("deflate-%d.bin" % n, zlib.compress(source[:n], 9)))
        items.append(("gzip-%d.bin" % n, gzip.compress(source[:n], 6, mtime=0)))
    items.append(("png-64x48.bin", png_like(rng, 64, 48)))
    items.append(("png-400x300.bin", png_like(rng, 400, 300)))
    for n in [2000, 30000, 200000]:
        items.append(("jpeg-%d.bin" % n, jpeg_like(rng, n)))
    for n in [3000, 50000]:
        items.append(("base64-%d.txt" % n, base64.b64encode(random_bytes(rng, n * 3 // 4))[:n]))
        items.append(("hex-%d.txt" % n, random_bytes(rng, n // 2).hex().encode()))
    for name, data in items:
        with open(os.path.join(folder, name), "wb") as f:
            f.write(data)
        manifest.append(("incompressible", "incompressible/" + name, "binary", "-", len(data), INCOMPRESSIBLE_SEED, "-"))


# adversarial inputs

def dict_hash(data):
    first = data[0] + 0x20 if 0x41 <= data[0] <= 0x5A else data[0]
    y = first | (data[1] << 8) | (data[2] << 16) | (data[3] << 24)
    return ((y * 0x9E3779B1) & 0xFFFFFFFF) >> 18


def read_words(path):
    with open(path, "rb") as f:
        return [line for line in f.read().split(b"\n") if line and not line.startswith(b"#")]


def read_transforms(path):
    table = []
    with open(path) as f:
        for line in f:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            unhex = lambda s: b"" if s == "-" else bytes.fromhex(s)
            table.append((int(fields[1]), int(fields[2]), unhex(fields[3]), unhex(fields[4]), fields[5] == "1"))
    return table


def apply_transform(kind, param, prefix, suffix, word):
    body = word
    if kind == 1:
        body = word[:-param] if param < len(word) else None
    elif kind == 2:
        body = word[:1].upper() + word[1:]
    elif kind == 3:
        body = word.upper()
    elif kind == 4:
        body = word[param:] if param < len(word) else None
    return None if body is None else prefix + body + suffix


def far_tokens(rng, n, count, tail):
    tokens = [random_bytes(rng, 4) for _ in range(count)]
    out = bytearray()
    while len(out) < n:
        for token in tokens:
            out += token + random_bytes(rng, tail)
    return bytes(out[:n])


def near_splits(rng, n, gap, length, distance):
    out = bytearray(random_bytes(rng, distance + length))
    while len(out) < n:
        out += random_bytes(rng, gap)
        out += out[len(out) - distance:len(out) - distance + length]
    return bytes(out[:n])


def over_limit_repeats(rng, n, distances, lengths):
    out = bytearray(random_bytes(rng, max(distances) + 64))
    while len(out) < n:
        d = pick(rng, distances)
        length = pick(rng, lengths)
        out += out[len(out) - d:len(out) - d + length]
        out += random_bytes(rng, between(rng, 1, 3))
    return bytes(out[:n])


def hex_pairs(rng, n, separator):
    out = []
    size = 0
    while size < n:
        item = '"%02x"%s' % (rng.getrandbits(8), separator)
        out.append(item)
        size += len(item)
    return "".join(out).encode()[:n]


def triples(rng, n, alphabet, mode):
    groups = [bytes(pick(rng, alphabet) for _ in range(3)) for _ in range(16)]
    out = bytearray()
    while len(out) < n:
        if mode == "period":
            out += groups[0]
        elif mode == "tail":
            out += pick(rng, groups[:4]) + bytes([rng.getrandbits(8)])
        else:
            out += pick(rng, groups)
    return bytes(out[:n])


def transformed_words(rng, n, words, table, verified_only, filler):
    out = bytearray()
    entries = [t for t in table if t[4] == verified_only or not verified_only]
    while len(out) < n:
        word = pick(rng, words)
        kind, param, prefix, suffix, _ = pick(rng, entries)
        shaped = apply_transform(kind, param, prefix, suffix, word)
        if shaped is None:
            continue
        out += shaped
        out += random_bytes(rng, between(rng, 1, filler)) if filler else b""
    return bytes(out[:n])


def index_probes(rng, n, words):
    by_check = {}
    for word in words:
        by_check.setdefault(dict_hash(word) >> 2, word)
    heads = [by_check[k][:4] for k in sorted(by_check)]
    out = bytearray()
    while len(out) < n:
        head = pick(rng, heads)
        out += head + bytes([rng.getrandbits(7) | 0x80])
    return bytes(out[:n])


def adversarial(out_dir, manifest, wordlist, transforms):
    folder = os.path.join(out_dir, "adversarial")
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(ADVERSARIAL_SEED)
    items = []
    for n in [1000, 16384, 262144]:
        items.append(("hex-pairs-%d.txt" % n, hex_pairs(rng, n, ",")))
        items.append(("hex-pairs-spaced-%d.txt" % n, hex_pairs(rng, n, ", ")))
    for count, tail in [(410, 1), (420, 1), (342, 2), (820, 1), (1619, 1), (1620, 1)]:
        for n in [20000, 200000]:
            items.append(("far-tokens-%dx%d-%d.bin" % (count, 4 + tail, n), far_tokens(rng, n, count, tail)))
    for gap, length, distance in [(1, 4, 100), (2, 4, 700), (4, 4, 2048), (1, 5, 2049), (3, 4, 2049),
                                  (2, 5, 8096), (1, 4, 8096), (6, 12, 40), (2, 11, 2048)]:
        items.append(("near-splits-g%d-l%d-d%d.bin" % (gap, length, distance),
                      near_splits(rng, 100000, gap, length, distance)))
    items.append(("over-short-limit.bin", over_limit_repeats(rng, 100000, list(range(2049, 2064)), list(range(4, 12)))))
    items.append(("over-window-limit.bin", over_limit_repeats(rng, 100000, list(range(8097, 8112)), list(range(4, 65)))))
    items.append(("at-window-limit.bin", over_limit_repeats(rng, 100000, list(range(8090, 8097)), [4, 5, 6])))
    items.append(("twelve-near.bin", over_limit_repeats(rng, 100000, list(range(1, 2049)), [12])))
    letters = list(b"abcdefghijklmnopqrstuvwxyz")
    for mode in ["period", "tail", "mixed"]:
        for n in [4096, 100000]:
            items.append(("triples-%s-%d.bin" % (mode, n), triples(rng, n, letters, mode)))
    items.append(("triples-binary-100000.bin", triples(rng, 100000, list(range(256)), "mixed")))
    if wordlist:
        words = read_words(wordlist)
        table = read_transforms(transforms)
        for filler in [0, 1, 3]:
            items.append(("words-verified-f%d.bin" % filler, transformed_words(rng, 60000, words, table, True, filler)))
            items.append(("words-unverified-f%d.bin" % filler, transformed_words(rng, 60000, words, table, False, filler)))
        short = [w for w in words if len(w) <= 6]
        items.append(("words-short-random.bin", transformed_words(rng, 60000, short, table, True, 2)))
        items.append(("index-probes.bin", index_probes(rng, 60000, words)))
    for name, data in items:
        with open(os.path.join(folder, name), "wb") as f:
            f.write(data)
        manifest.append(("adversarial", "adversarial/" + name, "binary", "-", len(data), ADVERSARIAL_SEED, "-"))


ALL_PARTS = ("train", "eval", "holdout", "incompressible", "adversarial")


def token_counts(out_dir, manifest, part):
    counts = {}
    for row in manifest:
        if row[0] == part:
            with open(os.path.join(out_dir, row[1]), encoding="utf-8", errors="replace") as f:
                for token in re.findall("[A-Za-z][A-Za-z0-9]+", f.read()):
                    token = token.lower()
                    counts[token] = counts.get(token, 0) + 1
    return counts


def family_of(row):
    for name, config, _, _ in TRAIN_FAMILIES:
        if config["response_seed"] <= row[5] < config["response_seed"] + config["small"] + config["medium"] + config["large"]:
            return name
    raise ValueError("no training family has response seed %d" % row[5])


def family_token_check(out_dir, manifest, lang):
    # tokens of three or more characters; the language is shared by design
    language = set(w.lower() for w in lang.words)
    first = [row for row in manifest if row[0] == "train" and family_of(row) == "first"]
    later = [row for row in manifest if row[0] == "train" and family_of(row) != "first"]
    known = token_counts(out_dir, first, "train")
    added = token_counts(out_dir, later, "train")
    holdout = token_counts(out_dir, manifest, "holdout")
    return sorted(t for t in added if len(t) >= 3 and t in holdout and t not in known and t not in language)


def shared_tokens(out_dir, manifest, lang, train, part):
    # tokens of two or more letters and digits, folded to lower case, so class and key names split at - and _
    counts = token_counts(out_dir, manifest, part)
    language = set(w.lower() for w in lang.words)
    total = sum(counts.values())
    prose = sum(n for t, n in counts.items() if t in language)
    shared = sorted(((n, t) for t, n in counts.items() if t in train and t not in language), reverse=True)
    if part == "holdout":
        with open(os.path.join(out_dir, "holdout_shared.tsv"), "w") as f:
            f.write("token\tholdout\ttrain\n")
            for n, t in shared:
                f.write("%s\t%d\t%d\n" % (t, n, train[t]))
    other = sum(n for n, _ in shared)
    return ("%s tokens %d: words of the language %.1f%%, other tokens found in train %.1f%% (%d kinds), "
            "not in train %.1f%%" % (part, total, 100.0 * prose / total, 100.0 * other / total, len(shared),
                                     100.0 * (total - prose - other) / total))


def generate_part(part, args, lang):
    manifest = []
    digests = {}
    brands = None
    if part == "train":
        brands = []
        first = 0
        for _, config, site_class, generators in TRAIN_FAMILIES:
            sites = [site_class(lang, config["site_seed"] + i) for i in range(config["sites"])]
            brands += write_part(args.out, part, sites, config, generators, args.every, manifest, digests, first)
            first += config["small"] + config["medium"] + config["large"]
    elif part in PARTS:
        config = PARTS[part]
        sites = [Site(lang, config["site_seed"] + i) for i in range(config["sites"])]
        brands = write_part(args.out, part, sites, config, GENERATORS, args.every, manifest, digests)
    elif part == "holdout":
        # the lexicon keeps the first family's vocabulary as its taken set, so the holdout bytes stay frozen
        lexicon = Lexicon(HOLDOUT_LEXICON_SEED, training_vocabulary(lang))
        clashes = holdout_vocabulary_check(lang, lexicon)
        if clashes:
            raise ValueError("holdout vocabulary found in the training vocabulary: %s" % ", ".join(clashes))
        sites = [HoldoutSite(lang, lexicon, HOLDOUT["site_seed"] + i) for i in range(HOLDOUT["sites"])]
        brands = write_part(args.out, part, sites, HOLDOUT, HOLDOUT_GENERATORS, args.every, manifest, digests)
    elif part == "incompressible":
        incompressible(args.out, lang, manifest)
    else:
        adversarial(args.out, manifest, args.wordlist, args.transforms)
    return manifest, digests, brands


def main():
    parser = argparse.ArgumentParser(description="Generate the web-like test corpora.")
    parser.add_argument("out", help="output folder")
    parser.add_argument("--parts", default=",".join(ALL_PARTS))
    parser.add_argument("--every", type=int, default=1, help="keep every Nth response of train, eval and holdout")
    parser.add_argument("--wordlist", help="word list for the dictionary-aimed adversarial inputs")
    parser.add_argument("--transforms", help="transform table for the dictionary-aimed adversarial inputs")
    parser.add_argument("--jobs", type=int, default=1, help="parts generated side by side")
    args = parser.parse_args()

    parts = [p for p in ALL_PARTS if p in args.parts.split(",")]
    if len(parts) != len(args.parts.split(",")) or args.every < 1 or args.jobs < 1:
        parser.error("bad --parts, --every or --jobs")
    if bool(args.wordlist) != bool(args.transforms):
        parser.error("--wordlist and --transforms go together")

    # every part seeds its own generators, so the bytes do not depend on --jobs
    lang = Language(LANGUAGE_SEED)
    try:
        if args.jobs > 1:
            with ProcessPoolExecutor(max_workers=args.jobs, mp_context=multiprocessing.get_context("fork")) as pool:
                results = list(pool.map(generate_part, parts, [args] * len(parts), [lang] * len(parts)))
        else:
            results = [generate_part(part, args, lang) for part in parts]
    except ValueError as error:
        sys.exit("gen_corpus: %s" % error)

    manifest = []
    digests = {}
    brands = {}
    for part, (rows, found, names) in zip(parts, results):
        manifest += rows
        for digest, owners in found.items():
            digests.setdefault(digest, []).extend(owners)
        if names is not None:
            brands[part] = names

    for other in ("eval", "holdout"):
        shared = [d for d, owners in sorted(digests.items()) if "train" in owners and other in owners]
        if shared:
            sys.exit("gen_corpus: %d responses occur in both train and %s" % (len(shared), other))
    names = {part: set(brand.lower() for brand in found) for part, found in brands.items()}
    for first, second in (("train", "eval"), ("train", "holdout"), ("eval", "holdout")):
        if first in names and second in names:
            common = sorted(names[first] & names[second])
            if common:
                sys.exit("gen_corpus: sites %s occur in both %s and %s" % (", ".join(common), first, second))

    with open(os.path.join(args.out, "manifest.tsv"), "w") as f:
        f.write("part\tfile\tkind\tclass\tbytes\tseed\tsite\n")
        for row in manifest:
            f.write("\t".join(str(x) for x in row) + "\n")
    total = sum(row[4] for row in manifest)
    print("gen_corpus: %d files, %d bytes in %s" % (len(manifest), total, args.out))
    if "train" in parts and "holdout" in parts:
        leaked = family_token_check(args.out, manifest, lang)
        if leaked:
            sys.exit("gen_corpus: the later training families write %d tokens of the holdout part that the first "
                     "family does not: %s" % (len(leaked), " ".join(leaked)))
    if "train" in parts:
        train = token_counts(args.out, manifest, "train")
        for part in ("eval", "holdout"):
            if part in parts:
                print("gen_corpus: %s" % shared_tokens(args.out, manifest, lang, train, part))

if __name__ == "__main__":
    main()
